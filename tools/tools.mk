include tools/sim.mk
-include tools/synth.mk
-include tools/eqcheck.mk
-include tools/pnr.mk
-include tools/bench.mk
-include tools/clock_sim.mk
-include tools/scan_sim.mk
-include tools/race.mk
