RTL freeze and whole sign-off
=============================

Run R4 rebuilt the layout from the frozen RTL with ``make finish`` and ran the
whole sign-off in the three modes at SS, TT and FF, with ``signoff run
signoff/hooghly_mcs.toml --record -j 8 --out build/signoff/full``, on commit
394c9ea. It took 86 minutes, most of them in the clocks audit. The
project's own checks ran on the same layout (``make final-checks read-latency
xcheck clocksim scan-shift handoff``), and a clean checkout passed the CI
command in 38 minutes.

::

    | figure                   | R3                         | R4                               |
    |--------------------------|----------------------------|----------------------------------|
    | verdict                  | seven checks, not whole    | SIGNOFF OPEN, 26 checks passed, mutants and gatesim open under listed rows                        |
    | setup, sign-off          | +38.2 ps                   | +2.8 ps                          |
    | hold, sign-off           | +9.1 ps                    | +9.3 ps                           |
    | IR drop VDD / VSS        | 2.44% / 2.63% (limit 2%)   | 1.13% / 1.48%                    |
    | grid                     | pass                       | pass (after the supply fix)      |
    | electrical               | pass                       | pass (after the slew repair)     |
    | bench, coverage          | 3 runs failing             | 12 runs pass, 100% lines and branches |
    | mutants                  | not run                    | 25 of 30 and 17 of 20 caught (bars 85% and 70%)                        |
    | gate-level runs          | final netlist failing      | 23 of 24 items pass; reset_min fails on the final netlist |
    | global route overflow    | 4 edges over derated capacity | 18 edges over derated capacity (0.2), router DRC 0 |
    | placed cells / SLVT      | 81,256 / 6.0%              | 83,104 / 5.4%                    |
    | skew, insertion (own, SS)| mclk 51.2, fclk 57.9 ps    | mclk 27.0, fclk 29.2 ps; 281.1 and 276.9 ps (func, capture), 343.8 ps (shift) |
    | flow WNS at route (estimate) | -                      | mclk +12.5 ps, fclk +11.3 ps     |

Report lines of R4::

    PASS  placement    4 of 4 items passed, 75 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 348 s
    PASS  crossings    13 of 13 items passed, 355 s
    PASS  lvs          7 of 7 items passed, 663 s
    PASS  electrical   19 of 19 items passed, 890 s
    PASS  parasitics   3 of 3 items passed, 892 s
    PASS  slack        54 of 54 items passed, 901 s
    PASS  corners      14 of 14 items passed, 902 s
    PASS  macros       11 of 11 items passed, 997 s
    PASS  coverage     3 of 3 items passed, 1087 s
    PASS  bench        18 of 18 items passed, 1314 s
    PASS  rtl          6 of 6 items passed, 1472 s
    PASS  power        5 of 5 items passed, 1503 s
    OPEN  gatesim      23 of 24 items passed, 2478 s
            fail final/test=reset_min: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 24484.700 ns ERROR APB read of 000 answered pslverr; see /var/cache/
    PASS  ir           2 of 2 items passed, 2552 s
    PASS  routing      6 of 6 items passed, 2784 s
    PASS  drc          3 of 3 items passed, 2824 s
    OPEN  mutants      1 of 2 items passed, 3276 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/hooghly/build/signoff/full/mutants/mutants.csv [open: 25 
    PASS  clocks       27 of 27 items passed, 5066 s
    PASS  exceptions   3 of 3 items passed, 5067 s
    PASS  sdc          32 of 32 items passed, 5072 s
    PASS  constrained  26 of 26 items passed, 5104 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_mclk_per_line=4 bench_mixed_mclk_per_line=4.991 bench_traffic_from_ns=402.3 bench_traffic_to_ns=4722.4 synth_cells=73010 die_area_um2=29890 core_
    SIGNOFF OPEN hooghly_mcs (not signed off): 26 passed; open: mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Causes and fixes found on the way, each a commit of its own:

- The port-buffer hook marked every port's net dont_touch, the supply nets
  among them, and global_connect then skipped them without a message. The
  first trial run of this layout failed the grid check on 174,056 supply pins
  (fillers, decaps and late buffers) and could not run the IR analysis. The
  hook now leaves the supply nets alone.
- Hold repair at global routing left one hold buffer driving 19 fF at
  0.43 ns of slew (limit 0.32 ns). The design repair now runs again after
  hold repair, with the guides rewritten.
- The mutant check runs the bench on the design as read for synthesis, where
  the row predictor's byte update through a variable part-select lost the
  new count. The hazards run hung there while it passed on the RTL. The
  update is now one mux per byte lane.
- On the final netlist with a random start state, every run failed at
  5.215 ns, because the protocol checker started before a reset could reach
  the DFI registers through an mclk gate that may start closed. The
  testbench now allows the controllers' 10 settling cycles at power-up, and
  takes no DFI traffic while the DFI registers carry scan data.

Still open, and listed in ``signoff/pending``:

- The mutant bar: 25 of 30 caught against 26. Survivors 5 and 8 change only
  the extra reads of the odd write-buffer macros, 9 needs a write-data beat
  without a credit, 11 relabels the row predictor's counters consistently,
  which no output can show from reset, and 15 needs three slot releases in
  flight where the crossing analysis bounds them at two.
- reset_min on the final netlist: the APPLY that the run writes in shift
  mode cannot complete there, because the APB registers are on the chains.

The IR drop and power rest on the macros' typical views and the
specification's 1.5 mW a macro, so they are estimates. Placed and routed
figures of the flow are its own estimates; the sign-off figures above come
from the extracted layout.

RTL freeze
----------

The RTL is frozen at commit 233b179. The outline for 62% utilization at the
floorplan, from the frozen netlist of 73,010 synthesized cells, is a die of
242.244 x 123.390 um (29,890.5 um2) and a core of 237.924 x 119.070 um
(28,329.6 um2). After the freeze every RTL change names its reason in its
commit.
