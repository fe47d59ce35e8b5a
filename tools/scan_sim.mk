SCAN_SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef SIM
include $(SCAN_SIM_ROOT)/tools/sim.mk
endif

# the final netlist by default; SCAN_NETLIST=$(PLACE_NETLIST) for the placed one
SCAN_NETLIST ?= $(SCAN_SIM_ROOT)/build/handoff/hooghly_mcs.v
SCAN_CHAIN_FILE ?= $(SCAN_SIM_ROOT)/build/flow/place/scan_chains.txt
SCAN_SIM_DIR ?= $(SCAN_SIM_ROOT)/build/checks/scan_shift
SCAN_SIM_OPTIONS ?=

# cells without timing; the tap, fill and decap cells have empty models of their own
SCAN_SIM_COMMAND = $(SIM) --threads 1 --build-threads 4 -nospecify --timescale 1ps/1ps --top scan_shift_tb
SCAN_SIM_CELLS = $(KIT_CELL_MODELS) $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
SCAN_SIM_MACROS = $(SCAN_SIM_ROOT)/models/fakeregfile_64x64.sv \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v)

SCAN_SIM_RUN = python3 $(SCAN_SIM_ROOT)/tests/scan_shift/run_scan_shift.py \
  --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
  --testbench $(SCAN_SIM_ROOT)/tests/scan_shift/scan_shift_tb.sv \
  --simulator "$(SCAN_SIM_COMMAND)" --cell-models $(SCAN_SIM_CELLS) --macro-models $(SCAN_SIM_MACROS)

.PHONY: scan-shift scan-shift-broken scan-shift-placed

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	@test -n "$(KIT_CELL_MODELS)" || { echo "SCAN_SHIFT FAIL no kit cell models, FLOW_HOME is '$(FLOW_HOME)'"; exit 1; }
	cd $(SCAN_SIM_ROOT) && $(SCAN_SIM_RUN) --out $(SCAN_SIM_DIR) $(SCAN_SIM_OPTIONS)

# chain 5 cut in its middle must fail
scan-shift-broken: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	cd $(SCAN_SIM_ROOT) && { $(SCAN_SIM_RUN) --out $(SCAN_SIM_DIR)-broken --break-chain 5 \
	  > $(SCAN_SIM_DIR)-broken.log 2>&1 || true; }
	@grep '^FAIL\|^SCAN_SHIFT' $(SCAN_SIM_DIR)-broken.log || true
	@grep -q '^FAIL  chain  5 ' $(SCAN_SIM_DIR)-broken.log && grep -qx 'SCAN_SHIFT FAIL' $(SCAN_SIM_DIR)-broken.log \
	  || { echo "the broken chain went unseen, see $(SCAN_SIM_DIR)-broken.log"; exit 1; }

scan-shift-placed:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PLACE_NETLIST) SCAN_CHAIN_FILE=$(PLACE_CHAINS) \
	  SCAN_SIM_DIR=$(SCAN_SIM_ROOT)/build/checks/scan_shift_placed
