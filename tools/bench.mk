BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef SIM
include $(BENCH_ROOT)/tools/sim.mk
endif

BENCH_DIR ?= $(BENCH_ROOT)/build/bench
VERILATOR ?= verilator

design_list = $(shell python3 -c "import json; d = json.load(open('$(BENCH_ROOT)/design.json')); print(' '.join($(1)))")
BENCH_RTL := $(addprefix $(BENCH_ROOT)/,$(call design_list,d['files']))
BENCH_TB := $(addprefix $(BENCH_ROOT)/,$(call design_list,d['bench']['files']))

# the kit model of fakeram7_256x32 ORs every write into the old word; the build
# copy writes the word, as the macro does
KIT_FAKERAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v
BENCH_FAKERAM := $(BENCH_DIR)/models/fakeram7_256x32.v
BENCH_MACROS := $(BENCH_ROOT)/models/fakeregfile_64x64.sv $(BENCH_FAKERAM)

$(BENCH_FAKERAM): $(KIT_FAKERAM)
	@test -f $< || { echo "no kit model $<, FLOW_HOME is '$(FLOW_HOME)'"; exit 1; }
	mkdir -p $(dir $@)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# the signoff bench in the simulator that signoff uses, with the kit's cells
# and macros where they lie
BENCH_BINARY := $(BENCH_DIR)/verilator/hooghly_mcs_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MACROS) $(BENCH_ROOT)/design.json
	@test -n "$(KIT_CELL_MODELS)" || { echo "BENCH FAIL no kit cell models, FLOW_HOME is '$(FLOW_HOME)'"; exit 1; }
	$(VERILATOR) --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module hooghly_mcs_tb -Mdir $(BENCH_DIR)/verilator -o hooghly_mcs_tb \
	  $(BENCH_RTL) $(BENCH_MACROS) $(KIT_CELL_MODELS) $(BENCH_TB) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { grep '%Error' $(BENCH_DIR)/verilator.log | head -20; echo "BENCH FAIL build"; exit 1; }

.PHONY: bench-verilator read-latency xcheck xcheck-inject command-path

bench-verilator: $(BENCH_BINARY)
	cd $(BENCH_ROOT) && python3 tb/run_bench.py --root . --binary $(BENCH_BINARY) \
	  --logs $(BENCH_DIR)/runs $(if $(RUN),--only $(RUN))

# four-state runs in the team's simulator
FOUR_STATE = $(SIM) $(SIM_FLAGS) --timescale 1ns/1ps $(addprefix -v ,$(KIT_CELL_MODELS)) \
  $(BENCH_RTL) $(BENCH_MACROS)

read-latency: $(BENCH_FAKERAM)
	@test -n "$(KIT_CELL_MODELS)" || { echo "READ_LATENCY FAIL no kit cell models"; exit 1; }
	mkdir -p $(BENCH_DIR)/read_latency
	cd $(BENCH_ROOT) && { $(FOUR_STATE) --top read_latency_tb tests/read_latency/read_latency_tb.sv \
	  > $(BENCH_DIR)/read_latency/run.log 2>&1 || true; }
	@grep '^READ_LATENCY\|^read \|^PASS\|^FAIL' $(BENCH_DIR)/read_latency/run.log || true
	@test "$$(grep -x 'PASS\|FAIL' $(BENCH_DIR)/read_latency/run.log | tail -1)" = PASS \
	  || { echo "READ_LATENCY FAIL, see $(BENCH_DIR)/read_latency/run.log"; exit 1; }

xcheck: $(BENCH_FAKERAM)
	@test -n "$(KIT_CELL_MODELS)" || { echo "XCHECK FAIL no kit cell models"; exit 1; }
	mkdir -p $(BENCH_DIR)/xcheck
	cd $(BENCH_ROOT) && { $(FOUR_STATE) --top xcheck_tb tests/xcheck/xcheck_tb.sv \
	  > $(BENCH_DIR)/xcheck/run.log 2>&1 || true; }
	@grep '^checked\|^first\|^XCHECK' $(BENCH_DIR)/xcheck/run.log || true
	@grep -qx 'XCHECK PASS' $(BENCH_DIR)/xcheck/run.log \
	  || { echo "XCHECK FAIL, see $(BENCH_DIR)/xcheck/run.log"; exit 1; }

# the same check with an input held unknown must fail
xcheck-inject: $(BENCH_FAKERAM)
	mkdir -p $(BENCH_DIR)/xcheck
	cd $(BENCH_ROOT) && { $(FOUR_STATE) --top xcheck_tb tests/xcheck/xcheck_tb.sv +inject_x \
	  > $(BENCH_DIR)/xcheck/inject.log 2>&1 || true; }
	@grep '^checked\|^first\|^XCHECK' $(BENCH_DIR)/xcheck/inject.log || true
	@grep -qx 'XCHECK FAIL' $(BENCH_DIR)/xcheck/inject.log \
	  || { echo "the unknown input went unseen, see $(BENCH_DIR)/xcheck/inject.log"; exit 1; }

# directed runs of the scheduler and refresh rules through the ports, one simulation each
COMMAND_PATH_RUNS := refresh_mclk_reset refresh_fclk_held refresh_fclk_pulses starve_write starve_write_read \
  starve_writes starve_writes_no_speculation starve_activate starve_read_rank chain full_buffer

command-path: $(BENCH_FAKERAM)
	@test -n "$(KIT_CELL_MODELS)" || { echo "COMMAND_PATH FAIL no kit cell models"; exit 1; }
	mkdir -p $(BENCH_DIR)/command_path
	@cd $(BENCH_ROOT) && failed=0; \
	for run in $(COMMAND_PATH_RUNS); do \
	  $(FOUR_STATE) --top command_path_tb tests/command_path/command_path_tb.sv +run=$$run \
	    > $(BENCH_DIR)/command_path/$$run.log 2>&1 || true; \
	  result=$$(grep -x 'PASS\|FAIL' $(BENCH_DIR)/command_path/$$run.log | tail -1 || true); \
	  echo "$${result:-FAIL} $$run"; \
	  test "$$result" = PASS || failed=$$((failed + 1)); \
	done; \
	if [ $$failed = 0 ]; then echo "COMMAND_PATH PASS"; else echo "COMMAND_PATH FAIL $$failed failed, see $(BENCH_DIR)/command_path"; exit 1; fi
