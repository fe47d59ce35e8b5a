SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build
CONFIG := signoff/hooghly_mcs.toml
PENDING := signoff/pending
QUEUE_DEPTH ?= 24
SIGNOFF_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export QUEUE_DEPTH FLOW_HOME

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk

# the flow names the netlist by its absolute path
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST) ;

.PHONY: readme-image help test ci function early place-slack route-slack route-drc equivalence-final signoff-timing model signoff

help:
	@echo "make test       what CI runs at every landing"
	@echo "make synth      synthesis at QUEUE_DEPTH=$(QUEUE_DEPTH)"
	@echo "make place      floorplan, grid, scan, placement"
	@echo "make cts, grt, route, finish   clock tree, global and detailed routing, fill and GDS"
	@echo "make clocksim   clock controller simulation"
	@echo "make xcheck     four-state check of the control outputs after reset"
	@echo "make model      Murphi models (outside CI)"
	@echo "make handoff    GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode"
	@echo "make signoff    every result from a clean checkout, the sign-off command and the project's own checks"

test: ci

# lock, design and the testbench, by the sign-off command
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

place-slack: $(PLACE_TIMING)
	python3 scripts/check_slack.py --report $(PLACE_TIMING) --pending $(PENDING) --stage place

route-slack: $(ROUTE_TIMING)
	python3 scripts/check_slack.py --report $(ROUTE_TIMING) --pending $(PENDING) --stage route

route-drc: $(ROUTE_DEF)
	python3 scripts/check_router_drc.py --report $(FLOW_BUILD)/route/drc.rpt --pending $(PENDING)

equivalence-final: $(FINAL_DEF)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FINAL_NETLIST) EQ_NAME=final

signoff-timing: finish
	signoff run $(CONFIG) --only slack,electrical,clocks -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/timing

ci:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory place-slack
	$(MAKE) --no-print-directory route-slack
	$(MAKE) --no-print-directory route-drc
	$(MAKE) --no-print-directory floorplan-check
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory equivalence-final
	$(MAKE) --no-print-directory scan-shift

# every result from a clean checkout, then the sign-off command and the
# project's own checks; a failure of any of them is the next work
SIGNOFF_OWN_CHECKS := handoff final-checks read-latency xcheck clocksim

signoff: finish
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  make --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# outside CI: Murphi models of the ordering, drain and pick rules, and the
# reference model's self-test and directed vectors
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	python3 model/murphi/check_models.py --out $(BUILD)/model/murphi
	python3 model/hooghly_mcs.py --self-test
	! python3 model/hooghly_mcs.py --self-test --broken > $(BUILD)/model/broken.log 2>&1
	python3 model/hooghly_mcs.py --check-vectors tests/cases

# the README's picture: cells and macros of the final layout, no wires
README_IMAGE := doc/images/layout.png

readme-image: $(FINAL_DEF)
	mkdir -p $(BUILD)/readme doc/images
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' FLOW_STAGE_DEF=$(FINAL_DEF) FLOW_IMAGE_CELLS_ONLY=1 \
	  FLOW_IMAGE=$(BUILD)/readme/layout_full.png $(LAYOUT_VIEWER) $(FLOW_DIR)/final_image.tcl > $(BUILD)/readme/image.log 2>&1
	$(IMAGE_SCALER) -rd source=$(BUILD)/readme/layout_full.png -rd target=$(README_IMAGE) -rd width=480 -r $(FLOW_DIR)/scale_image.py
	test -s $(README_IMAGE)
