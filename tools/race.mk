GATE_RACE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef SIM
include $(GATE_RACE_ROOT)/tools/sim.mk
endif

VERILATOR ?= verilator
GATE_RACE_DIR ?= $(GATE_RACE_ROOT)/build/gate-race
GATE_RACE_TESTS := tests/clock_gate_race
GATE_RACE_FILES := $(GATE_RACE_TESTS)/rtl.f
GATE_RACE_TB := $(GATE_RACE_TESTS)/gate_race_tb.sv
GATE_RACE_RUNNER = python3 $(GATE_RACE_TESTS)/run_gate_race.py

# slow corner, RVT
GATE_RACE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_RACE_LIBERTY := $(wildcard $(GATE_RACE_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib) \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(GATE_RACE_LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz))
GATE_RACE_MODELS := $(GATE_RACE_DIR)/models/cell_models.sv
GATE_RACE_NETLIST := $(GATE_RACE_DIR)/netlist/gate_race_design.v

# synthesis at the mclk period
GATE_RACE_SYNTHESIS = gatesyn --top gate_race_design $(addprefix --lib ,$(GATE_RACE_LIBERTY)) \
  --threads 4 --same-polarity --period 833

# the testbench as the sign-off command builds it, one build folder a run
GATE_RACE_VERILATOR = $(VERILATOR) --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module gate_race_tb -o gate_race_tb
gate_race_verilator = $(GATE_RACE_VERILATOR) -Mdir $(1) $(2) $(GATE_RACE_TB) > $(1).build.log 2>&1 \
  || { tail -20 $(1).build.log; exit 1; }; $(1)/gate_race_tb +verilator+rand+reset+2 +verilator+seed+1

# four states, zero delay
GATE_RACE_POPPY = $(SIM) $(SIM_FLAGS) -nospecify --timescale 1ps/1ps --top gate_race_tb \
  $(addprefix -v ,$(KIT_CELL_MODELS))

# Verilator runs the netlist with models made from Liberty. With the kit's cell
# models, flops on one clock race in it (see README.rst), so that run,
# netlist-verilator-kit, is left out of the default list.
GATE_RACE_RUNS ?= rtl-verilator rtl-verilator-kit rtl-poppy netlist-verilator netlist-poppy
GATE_RACE_RUN_DIR := $(GATE_RACE_DIR)/runs
GATE_RACE_COMMAND_rtl-verilator = $(call gate_race_verilator,$(GATE_RACE_RUN_DIR)/rtl-verilator,$(GATE_RACE_MODELS) -f $(GATE_RACE_FILES))
GATE_RACE_COMMAND_rtl-verilator-kit = $(call gate_race_verilator,$(GATE_RACE_RUN_DIR)/rtl-verilator-kit,$(KIT_CELL_MODELS) -f $(GATE_RACE_FILES))
GATE_RACE_COMMAND_rtl-poppy = $(GATE_RACE_POPPY) -f $(GATE_RACE_FILES) $(GATE_RACE_TB)
GATE_RACE_COMMAND_netlist-verilator = $(call gate_race_verilator,$(GATE_RACE_RUN_DIR)/netlist-verilator,$(GATE_RACE_MODELS) $(GATE_RACE_NETLIST))
GATE_RACE_COMMAND_netlist-verilator-kit = $(call gate_race_verilator,$(GATE_RACE_RUN_DIR)/netlist-verilator-kit,$(KIT_CELL_MODELS) $(GATE_RACE_NETLIST))
GATE_RACE_COMMAND_netlist-poppy = $(GATE_RACE_POPPY) $(GATE_RACE_NETLIST) $(GATE_RACE_TB)

# racing variant of the design, on the RTL
GATE_RACE_DEMO_DIR := $(GATE_RACE_DIR)/demo
GATE_RACE_DEMO_RUNS = \
  --run rtl-verilator '$(call gate_race_verilator,$(GATE_RACE_DEMO_DIR)/rtl-verilator,-DGATE_RACE_DELAYED_CLOCK $(GATE_RACE_MODELS) -f $(GATE_RACE_FILES))' \
  --run rtl-poppy '$(GATE_RACE_POPPY) +define+GATE_RACE_DELAYED_CLOCK -f $(GATE_RACE_FILES) $(GATE_RACE_TB)'

.PHONY: gate-race gate-race-demo gate-race-models

gate-race-models:
	@test -n "$(KIT_CELL_MODELS)" || { echo "GATE_RACE FAIL no kit cell models, FLOW_HOME is '$(FLOW_HOME)'"; exit 1; }
	@test $(words $(GATE_RACE_LIBERTY)) -eq 5 || { echo "GATE_RACE FAIL Liberty files missing in $(GATE_RACE_LIB_DIR)"; exit 1; }
	mkdir -p $(GATE_RACE_DIR)/models
	cd $(GATE_RACE_ROOT) && python3 $(GATE_RACE_TESTS)/cell_models.py $(addprefix --liberty ,$(GATE_RACE_LIBERTY)) \
	  --out $(GATE_RACE_MODELS) > $(GATE_RACE_DIR)/models/models.log 2>&1 \
	  || { cat $(GATE_RACE_DIR)/models/models.log; echo "GATE_RACE FAIL cell models"; exit 1; }

gate-race: gate-race-models
	rm -rf $(GATE_RACE_DIR)/netlist $(GATE_RACE_RUN_DIR)
	mkdir -p $(GATE_RACE_DIR)/netlist $(GATE_RACE_RUN_DIR)
	cd $(GATE_RACE_ROOT) && $(GATE_RACE_SYNTHESIS) -o $(GATE_RACE_NETLIST) -f $(GATE_RACE_FILES) \
	  > $(GATE_RACE_DIR)/netlist/synth.log 2>&1 \
	  || { tail -20 $(GATE_RACE_DIR)/netlist/synth.log; echo "GATE_RACE FAIL synthesis"; exit 1; }
	cd $(GATE_RACE_ROOT) && $(GATE_RACE_RUNNER) --out $(GATE_RACE_RUN_DIR) \
	  --netlist $(GATE_RACE_NETLIST) $(addprefix --liberty ,$(GATE_RACE_LIBERTY)) \
	  $(foreach run,$(GATE_RACE_RUNS),--run $(run) '$(GATE_RACE_COMMAND_$(run))')

# passes only when both simulators catch the racing variant on gated_a
gate-race-demo: gate-race-models
	rm -rf $(GATE_RACE_DEMO_DIR) && mkdir -p $(GATE_RACE_DEMO_DIR)
	cd $(GATE_RACE_ROOT) && $(GATE_RACE_RUNNER) --expect-race --out $(GATE_RACE_DEMO_DIR) $(GATE_RACE_DEMO_RUNS)
