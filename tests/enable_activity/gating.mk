# load-enable study for clock gating: groups, their activity in the workload
# run, and the power estimate on the layout named by GATING_NETLIST and
# GATING_SIGNOFF (the final netlist and a whole sign-off run's folder)
GATING_DIR ?= $(BUILD)/gating
GATING_RESULTS := tests/enable_activity/results
GATING_NETLIST ?= $(FINAL_NETLIST)
GATING_SIGNOFF ?= $(BUILD)/signoff/full
GATING_THREADS ?= 4

.PHONY: enable-groups enable-activity enable-counter-demo gating-estimate gating-study

enable-groups:
	@test -f $(GATING_NETLIST) || { echo "ENABLE GROUPS FAIL no netlist $(GATING_NETLIST)"; exit 1; }
	python3 tests/enable_activity/enable_groups.py --build $(GATING_DIR)/groups --netlist $(GATING_NETLIST) \
	  --families tests/enable_activity/families.yaml --out $(GATING_RESULTS)/enable_groups.txt

enable-activity: $(BENCH_FAKERAM)
	@test -n "$(KIT_CELL_MODELS)" || { echo "ENABLE ACTIVITY FAIL no kit cell models, FLOW_HOME is '$(FLOW_HOME)'"; exit 1; }
	python3 tests/enable_activity/run_enable_activity.py --build $(GATING_DIR)/activity \
	  --out $(GATING_RESULTS)/enable_activity.txt --build-jobs $(GATING_THREADS) \
	  --sources $(BENCH_RTL) $(BENCH_MACROS) $(KIT_CELL_MODELS) $(BENCH_TB)

# the monitor's own check: an enable that misses loads must be reported
enable-counter-demo:
	mkdir -p $(GATING_DIR)/demo
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module counter_demo -Mdir $(GATING_DIR)/demo/obj \
	  -o demo rtl/hooghly_pkg.sv tests/enable_activity/enable_monitor.sv tests/enable_activity/counter_demo.sv \
	  > $(GATING_DIR)/demo/build.log 2>&1 || { tail -20 $(GATING_DIR)/demo/build.log; exit 1; }
	$(GATING_DIR)/demo/obj/demo | tee $(GATING_DIR)/demo/run.log
	grep -q '^ENABLE_COUNT \S* right 1 64 0 0 16$$' $(GATING_DIR)/demo/run.log
	grep -q '^ENABLE_COUNT \S* wrong 1 64 0 8 8$$' $(GATING_DIR)/demo/run.log

gating-estimate:
	@test -f $(GATING_SIGNOFF)/power/instances.tsv || { echo "GATING ESTIMATE FAIL no power table in $(GATING_SIGNOFF)"; exit 1; }
	python3 scripts/gating_estimate.py --build $(GATING_DIR)/estimate --netlist $(GATING_NETLIST) \
	  --signoff $(GATING_SIGNOFF) --threads $(GATING_THREADS) --groups $(GATING_RESULTS)/enable_groups.txt \
	  --activity $(GATING_RESULTS)/enable_activity.txt --families tests/enable_activity/families.yaml \
	  --out $(GATING_RESULTS)/gating_estimate.txt

gating-study:
	$(MAKE) --no-print-directory enable-groups
	$(MAKE) --no-print-directory enable-activity
	$(MAKE) --no-print-directory gating-estimate
