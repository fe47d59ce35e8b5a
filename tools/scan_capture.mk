SCAN_CAPTURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef SIM
include $(SCAN_CAPTURE_ROOT)/tools/sim.mk
endif

SCAN_CAPTURE_NETLIST ?= $(SCAN_CAPTURE_ROOT)/build/flow/final/hooghly_mcs.v
SCAN_CAPTURE_CHAIN_FILE ?= $(SCAN_CAPTURE_ROOT)/build/flow/place/scan_chains.txt
SCAN_CAPTURE_DIR ?= $(SCAN_CAPTURE_ROOT)/build/scan-capture
SCAN_CAPTURE_OPTIONS ?=

# the domains run one after the other, so the run stays within four threads
SCAN_CAPTURE_COMMAND = $(SIM) --threads 1 --build-threads 2 -nospecify --timescale 1ps/1ps --top scan_capture_tb
SCAN_CAPTURE_CELLS = $(KIT_CELL_MODELS) $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
SCAN_CAPTURE_MACROS = $(SCAN_CAPTURE_ROOT)/models/fakeregfile_64x64.sv \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v)

SCAN_CAPTURE_RUN = python3 $(SCAN_CAPTURE_ROOT)/tests/scan_capture/run_scan_capture.py \
  --chains $(SCAN_CAPTURE_CHAIN_FILE) --testbench $(SCAN_CAPTURE_ROOT)/tests/scan_capture/scan_capture_tb.sv \
  --simulator "$(SCAN_CAPTURE_COMMAND)" --cell-models $(SCAN_CAPTURE_CELLS) --macro-models $(SCAN_CAPTURE_MACROS)
SCAN_CAPTURE_BAD = python3 $(SCAN_CAPTURE_ROOT)/tests/scan_capture/bad_netlist.py --netlist $(SCAN_CAPTURE_NETLIST)
SCAN_CAPTURE_DEMOS = $(SCAN_CAPTURE_DIR)/demos

.PHONY: scan-capture scan-capture-demos

scan-capture:
	@test -n "$(KIT_CELL_MODELS)" || { echo "SCAN_CAPTURE FAIL no kit cell models, FLOW_HOME is '$(FLOW_HOME)'"; exit 1; }
	cd $(SCAN_CAPTURE_ROOT) && $(SCAN_CAPTURE_RUN) --netlist $(SCAN_CAPTURE_NETLIST) \
	  --out $(SCAN_CAPTURE_DIR)/final $(SCAN_CAPTURE_OPTIONS)

# both must fail: a controller that passes a third pulse, and a chain cut halfway
scan-capture-demos:
	@test -n "$(KIT_CELL_MODELS)" || { echo "SCAN_CAPTURE FAIL no kit cell models, FLOW_HOME is '$(FLOW_HOME)'"; exit 1; }
	mkdir -p $(SCAN_CAPTURE_DEMOS)
	$(SCAN_CAPTURE_BAD) --three-pulses --out $(SCAN_CAPTURE_DEMOS)/three_pulses.v
	$(SCAN_CAPTURE_BAD) --cut-chain 5 --chains $(SCAN_CAPTURE_CHAIN_FILE) \
	  --out $(SCAN_CAPTURE_DEMOS)/cut_chain.v
	cd $(SCAN_CAPTURE_ROOT) && { $(SCAN_CAPTURE_RUN) --netlist $(SCAN_CAPTURE_DEMOS)/three_pulses.v \
	  --out $(SCAN_CAPTURE_DEMOS)/three_pulses > $(SCAN_CAPTURE_DEMOS)/three_pulses.log 2>&1 || true; }
	cd $(SCAN_CAPTURE_ROOT) && { $(SCAN_CAPTURE_RUN) --netlist $(SCAN_CAPTURE_DEMOS)/cut_chain.v --domains mclk \
	  --out $(SCAN_CAPTURE_DEMOS)/cut_chain > $(SCAN_CAPTURE_DEMOS)/cut_chain.log 2>&1 || true; }
	python3 $(SCAN_CAPTURE_ROOT)/tests/scan_capture/check_demos.py --chain 5 \
	  --three-pulses $(SCAN_CAPTURE_DEMOS)/three_pulses.log --cut-chain $(SCAN_CAPTURE_DEMOS)/cut_chain.log
