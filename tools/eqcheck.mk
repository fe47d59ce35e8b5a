# equivalence of a gate netlist with the RTL, by eqcheck
# make eqcheck [EQ_NETLIST=file EQ_NAME=folder]; only exit 0 passes
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_SOURCES ?= $(SYNTH_SOURCES)
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY := $(foreach vt,LVT RVT SLVT,\
	$(foreach kind,INVBUF SIMPLE AO OA,$(filter-out %_250407.lib.gz,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib.gz)))\
	$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(EQ_LIB_DIR)/fakeram7_256x32.lib $(EQ_LIB_DIR)/fakeregfile_64x64.lib
comma := ,
space := $(subst ,, )
EQ_LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBERTY),'$(lib)')))

.PHONY: eqcheck equivalence equivalence-frozen equivalence-frozen-demo

equivalence: eqcheck

# The checker refuses a path through a link and inputs in its working folder, so it runs in the real folder under
# build with its inputs one folder below. The scan outputs are left out on both sides, because the stitched chains
# drive them and the RTL ties them low. Several clocks need control_rule off, and the findings of the reference
# name x in arms that no select reaches, hence golden_x dont_care.
eqcheck: $(EQ_NETLIST)
	mkdir -p $(BUILD)/eqcheck
	root=$$(cd $(BUILD)/eqcheck && pwd -P)/$(EQ_NAME) && rm -rf $$root && mkdir -p $$root/in \
	&& gatesyn ref --top hooghly_mcs -G QUEUE_DEPTH=$(QUEUE_DEPTH) $(addprefix --lib ,$(EQ_LIBERTY)) \
		--remove-port test_scan_out --findings $$root/in/ref.findings --threads 4 -o $$root/in/ref.v \
		$(EQ_SOURCES) > $$root/ref.log 2>&1 \
	&& python3 tools/eqcheck_prepare.py $(EQ_NETLIST) $$root/in/net.v --remove-port test_scan_out \
	&& cp -r $(SYNTH_DIR)/stages $$root/in/stages \
	&& sed "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" tools/eqcheck.yaml > $$root/job.yaml \
	&& cd $$root && status=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } \
	&& grep -h "Verdict" eqcheck.out && exit $$status

# The gated netlist against the RTL frozen at 233b179, whose registers load
# through hold multiplexers where the netlist gates their clocks. With the
# plain equivalence of the netlist and the gated RTL, this proves the gated
# RTL sequentially equal to the frozen one.
FROZEN_COMMIT := 233b179
FROZEN_RTL = $(BUILD)/eqcheck/frozen-rtl

equivalence-frozen: $(SYNTH_NETLIST)
	rm -rf $(FROZEN_RTL) && mkdir -p $(FROZEN_RTL)
	git archive $(FROZEN_COMMIT) rtl | tar -x -C $(FROZEN_RTL)
	$(MAKE) --no-print-directory eqcheck EQ_NAME=frozen EQ_SOURCES="$(addprefix $(FROZEN_RTL)/,$(SYNTH_SOURCES))"

# must fail: the gate of write-queue entry 0 held open, so that the entry's
# fields load in every cycle
FROZEN_DEMO_GATE := u_command_path.u_write_queue.u_core.g_entry[0].u_entry_gate.u_cell
FROZEN_DEMO_NETLIST = $(BUILD)/eqcheck/frozen-demo.v

equivalence-frozen-demo: $(SYNTH_NETLIST)
	mkdir -p $(dir $(FROZEN_DEMO_NETLIST))
	python3 -c 'import re,sys; text = open(sys.argv[1]).read(); \
	  pattern = r"(\\" + re.escape(sys.argv[2]) + r" +\((?:[^;]*?))\.ENA\([^)]*\)"; \
	  text, count = re.subn(pattern, r"\1.ENA(1'"'"'b1)", text, count=1); \
	  sys.exit("gate " + sys.argv[2] + " not found") if count != 1 else open(sys.argv[3], "w").write(text)' \
	  $(SYNTH_NETLIST) '$(FROZEN_DEMO_GATE)' $(FROZEN_DEMO_NETLIST)
	! cmp -s $(SYNTH_NETLIST) $(FROZEN_DEMO_NETLIST)
	rm -rf $(FROZEN_RTL) && mkdir -p $(FROZEN_RTL)
	git archive $(FROZEN_COMMIT) rtl | tar -x -C $(FROZEN_RTL)
	if $(MAKE) --no-print-directory eqcheck EQ_NAME=frozen-demo EQ_NETLIST=$(FROZEN_DEMO_NETLIST) \
	  EQ_SOURCES="$(addprefix $(FROZEN_RTL)/,$(SYNTH_SOURCES))" > $(BUILD)/eqcheck/frozen-demo.log 2>&1; \
	  then echo "equivalence-frozen-demo: the held gate passed"; exit 1; fi
	grep -h "Verdict" $(BUILD)/eqcheck/frozen-demo/eqcheck.out
	! grep -q "Verdict: EQUIVALENT" $(BUILD)/eqcheck/frozen-demo/eqcheck.out
