# synthesis with gatesyn, SS libraries, functional constraints
SYNTH_DIR := $(BUILD)/flow/synth
SYNTH_THREADS := 4
SYNTH_SOURCES := rtl/hooghly_pkg.sv $(sort $(filter-out rtl/hooghly_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_NETLIST := $(SYNTH_DIR)/hooghly_mcs.v

.PHONY: synth synth-depth

synth: $(SYNTH_NETLIST)

# The netlist is rebuilt when the content of its sources, constraints or
# script changes, or QUEUE_DEPTH, and not for a newer date alone.
$(SYNTH_DIR)/inputs.hash: synth-depth
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl && echo $(QUEUE_DEPTH) $(SYNTH_THREADS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: inputs changed"; fi

# The run record makes a failed SDC command an error, not a warning.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	rm -f $@ $(SYNTH_DIR)/synth.run.json
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(QUEUE_DEPTH) $(SYNTH_THREADS) \
		$(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/hooghly_mcs.count.rpt
