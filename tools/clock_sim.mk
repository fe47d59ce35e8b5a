CLOCK_SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

include $(CLOCK_SIM_ROOT)/tools/sim.mk

# design under test: the RTL by default, or a netlist's file list
CLOCK_SIM_FILES ?= tests/clock_controller/rtl.f
CLOCK_SIM_DIR ?= build/clocking/sim
CLOCK_SIM_OPTIONS ?=

CLOCK_SIM_COMMAND = $(SIM) $(SIM_FLAGS) --timescale 1ps/1ps --top clock_controller_tb \
  $(addprefix -v ,$(KIT_CELL_MODELS)) $(CLOCK_SIM_OPTIONS) \
  $(CLOCK_SIM_ROOT)/tests/clock_controller/clock_controller_tb.sv

.PHONY: clocksim
clocksim:
	@test -n "$(KIT_CELL_MODELS)" || { echo "CLOCKSIM FAIL no kit cell models, FLOW_HOME is '$(FLOW_HOME)'"; exit 1; }
	cd $(CLOCK_SIM_ROOT) && python3 tests/clock_controller/run_clock_sim.py \
	  --root $(CLOCK_SIM_ROOT) --files $(CLOCK_SIM_FILES) --out $(CLOCK_SIM_DIR) \
	  --simulator "$(CLOCK_SIM_COMMAND)"
