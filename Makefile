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
include tools/scan_capture.mk
include flow/flow.mk
include flow/handoff.mk
include tests/enable_activity/gating.mk

# the flow names the netlist by its absolute path
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST) ;

.PHONY: readme-image help test ci function early place-slack route-slack route-drc floorplan-check-demo equivalence-final signoff-timing model signoff

help:
	@echo "make test       what CI runs at every landing"
	@echo "make synth      synthesis at QUEUE_DEPTH=$(QUEUE_DEPTH)"
	@echo "make place      floorplan, grid, scan, placement"
	@echo "make cts, grt, route, finish   clock tree, global and detailed routing, fill and GDS"
	@echo "make clocksim   clock controller simulation"
	@echo "make gate-race  gated and ungated registers take the same edge, RTL and netlist, in both simulators"
	@echo "make gate-race-demo   a racing gated clock must fail the same test"
	@echo "make xcheck     four-state check of the control outputs after reset"
	@echo "make model      Murphi models (outside CI)"
	@echo "make handoff    GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode"
	@echo "make pictures   layout and clock tree pictures"
	@echo "make scan-capture   tester sequence of scan capture in each fast domain"
	@echo "make signoff    every result from a clean checkout, the sign-off command and the project's own checks"
	@echo "make gating-study   load-enable groups, their activity in the workload and the clock gating estimate"

test: ci

# lock, design and the testbench, by the sign-off command
function: $(MACRO_POWER_VIEWS)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# setup of every mode at the slow corner; hold is only reported before its repair
place-slack: $(PLACE_TIMING_ODB)
	$(MAKE) --no-print-directory -j 3 placed-timing
	python3 scripts/check_slack.py --stage place --gate setup --pending $(PENDING) --report $(PLACE_TIMING)

# setup and hold of every mode at both corners, the sessions side by side
route-slack: $(ROUTE_TIMING_ODB) $(ROUTE_TIMING_SPEF)
	$(MAKE) --no-print-directory -j 6 routed-timing
	python3 scripts/check_slack.py --stage route --gate setup hold --pending $(PENDING) --report $(ROUTE_TIMING)

route-drc: $(ROUTE_DEF)
	python3 scripts/check_router_drc.py --report $(FLOW_BUILD)/route/drc.rpt --pending $(PENDING)

# the first read-buffer macro left unmirrored must fail, and so must a
# utilization row that misstates the figure
floorplan-check-demo: $(PLACE_DEF) $(FLOORPLAN_DEF)
	mkdir -p $(CHECKS_DIR)
	sed '/^    - u_read_buffer\.g_macro\\\[0\\\]\.u_regfile\.u_macro /s/) FN ;$$/) N ;/' $(PLACE_DEF) > $(CHECKS_DIR)/floorplan_demo.def
	! cmp -s $(PLACE_DEF) $(CHECKS_DIR)/floorplan_demo.def
	{ $(FLOORPLAN_PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --def $(CHECKS_DIR)/floorplan_demo.def --floorplan-def $(FLOORPLAN_DEF) \
	  --settings $(FLOW_BUILD)/floorplan/settings.sh --chains $(PLACE_CHAINS) \
	  --pending $(PROJECT_DIR)/signoff/pending || true; } \
	  | grep -v '^\[' | tee $(CHECKS_DIR)/floorplan_demo.log
	grep -q '^FAIL  macro rows and facing pairs: read pair 0 is R0/R0' $(CHECKS_DIR)/floorplan_demo.log
	grep -qx 'FLOORPLAN CHECK FAIL' $(CHECKS_DIR)/floorplan_demo.log
	# and a pending utilization row whose figure is two points off
	grep -v '^floorplan-utilization' $(PROJECT_DIR)/signoff/pending > $(CHECKS_DIR)/floorplan_demo.pending || true
	$(FLOORPLAN_PYTHON) -c "import re; f = open('$(PROJECT_DIR)/signoff/pending').read(); \
	  m = re.search(r'^floorplan-utilization\s+(\d+\.\d+)%', f, re.M); \
	  print('floorplan-utilization %.1f%% demonstration' % ((float(m.group(1)) if m else 60.0) + 2.0))" \
	  >> $(CHECKS_DIR)/floorplan_demo.pending
	{ $(FLOORPLAN_PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --def $(PLACE_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  --settings $(FLOW_BUILD)/floorplan/settings.sh --chains $(PLACE_CHAINS) \
	  --pending $(CHECKS_DIR)/floorplan_demo.pending || true; } \
	  | grep -v '^\[' | tee $(CHECKS_DIR)/floorplan_demo_utilization.log
	grep -q '^FAIL  utilization at the floorplan' $(CHECKS_DIR)/floorplan_demo_utilization.log
	grep -qx 'FLOORPLAN CHECK FAIL' $(CHECKS_DIR)/floorplan_demo_utilization.log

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
	$(MAKE) --no-print-directory scan-shift

# every result from a clean checkout, then the sign-off command and the
# project's own checks; a failure of any of them is the next work. The
# hand-off views come first, since the sign-off command compares them with
# the committed ones. The own checks run beside the sign-off command, each
# with its log in build/own-checks, and one that leaves no verdict fails.
# The final netlist's equivalence with the RTL left CI once the layout split
# the clock gates: on the gated layout G7 the checker was still searching
# after 7 minutes of its hour. It runs here, and the sign-off command's equiv
# check compares the final netlist with the synthesized one.
# equivalence-frozen and its demonstration compared the gated RTL of commit
# da0a38c with the RTL frozen at 233b179; the RTL now differs from that on
# purpose, by the mends of review rows D-1 to D-7, so they run at da0a38c only.
SIGNOFF_OWN_CHECKS := final-checks read-latency xcheck command-path clocksim clocksim-routed scan-capture gate-race \
  equivalence-final
# each of these passes only when its check fails on a bad input
SIGNOFF_DEMOS := final-check-demos xcheck-inject floorplan-check-demo scan-capture-demos clocksim-routed-demo \
  gate-race-demo
OWN_CHECKS_DIR := $(BUILD)/own-checks

signoff: finish handoff
	rm -rf $(OWN_CHECKS_DIR) && mkdir -p $(OWN_CHECKS_DIR)
	status=0; \
	{ for check in $(SIGNOFF_OWN_CHECKS) $(SIGNOFF_DEMOS); do \
	    if make --no-print-directory $$check > $(OWN_CHECKS_DIR)/$$check.log 2>&1; \
	    then echo "make signoff: $$check passed"; else echo "make signoff: $$check failed"; fi; \
	  done > $(OWN_CHECKS_DIR)/summary.txt; } & checks=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full || status=1; \
	wait $$checks; \
	for check in $(SIGNOFF_OWN_CHECKS) $(SIGNOFF_DEMOS); do \
	  grep -qx "make signoff: $$check passed" $(OWN_CHECKS_DIR)/summary.txt && continue; \
	  status=1; echo "make signoff: $$check failed"; tail -20 $(OWN_CHECKS_DIR)/$$check.log; \
	done; \
	cat $(OWN_CHECKS_DIR)/summary.txt; \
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
