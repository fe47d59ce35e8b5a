# synthesis with gatesyn, SS libraries, functional constraints
SYNTH_DIR := $(BUILD)/flow/synth
SYNTH_THREADS := 4
SYNTH_SOURCES := rtl/hooghly_pkg.sv $(sort $(filter-out rtl/hooghly_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_NETLIST := $(SYNTH_DIR)/hooghly_mcs.v

.PHONY: synth synth-depth

synth: $(SYNTH_NETLIST)

# A change of QUEUE_DEPTH alone must rebuild the netlist.
$(SYNTH_DIR)/queue_depth: synth-depth
	@mkdir -p $(@D)
	@echo $(QUEUE_DEPTH) | cmp -s - $@ || echo $(QUEUE_DEPTH) > $@

# The run record makes a failed SDC command an error, not a warning.
$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYNTH_DIR)/queue_depth
	rm -f $@ $(SYNTH_DIR)/synth.run.json
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(QUEUE_DEPTH) $(SYNTH_THREADS) \
		$(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/hooghly_mcs.count.rpt
