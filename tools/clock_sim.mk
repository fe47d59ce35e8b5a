CLOCK_SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

include $(CLOCK_SIM_ROOT)/tools/sim.mk

# design under test: the RTL by default, or a netlist's file list
CLOCK_SIM_FILES ?= tests/clock_controller/rtl.f
CLOCK_SIM_DIR ?= build/clocking/sim
CLOCK_SIM_OPTIONS ?=

CLOCK_SIM_BASE = $(SIM) $(SIM_FLAGS) --timescale 1ps/1ps --top clock_controller_tb \
  $(addprefix -v ,$(KIT_CELL_MODELS))
CLOCK_SIM_TESTBENCH = $(CLOCK_SIM_ROOT)/tests/clock_controller/clock_controller_tb.sv
CLOCK_SIM_COMMAND = $(CLOCK_SIM_BASE) $(CLOCK_SIM_OPTIONS) $(CLOCK_SIM_TESTBENCH)

.PHONY: clocksim
clocksim:
	@test -n "$(KIT_CELL_MODELS)" || { echo "CLOCKSIM FAIL no kit cell models, FLOW_HOME is '$(FLOW_HOME)'"; exit 1; }
	cd $(CLOCK_SIM_ROOT) && python3 tests/clock_controller/run_clock_sim.py \
	  --root $(CLOCK_SIM_ROOT) --files $(CLOCK_SIM_FILES) --out $(CLOCK_SIM_DIR) \
	  --simulator "$(CLOCK_SIM_COMMAND)"

# A cut controller with the layout's delays. Timing checks are off, because
# the first synchronizer stages see their input change near an edge. The
# simulator only warns about a delay file that it cannot read or place in
# full, so these warnings fail the run.
CLOCK_SIM_ROUTED_OPTIONS := +define+CLOCK_SIM_SDF +notimingchecks
CLOCK_SIM_ROUTED_REJECTS := --reject 'were not applied' --reject 'the SDF file'
CLOCK_SIM_ROUTED_RUN = python3 $(CLOCK_SIM_ROOT)/tests/clock_controller/run_clock_sim.py \
  --root $(CLOCK_SIM_ROOT) --simulator "$(CLOCK_SIM_BASE) $(CLOCK_SIM_ROUTED_OPTIONS) $(CLOCK_SIM_TESTBENCH)" \
  $(CLOCK_SIM_ROUTED_REJECTS) --expect-delays
