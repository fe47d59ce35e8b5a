# equivalence of a gate netlist with the RTL, by eqcheck
# make eqcheck [EQ_NETLIST=file EQ_NAME=folder]; only exit 0 passes
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY := $(foreach vt,LVT RVT SLVT,\
	$(foreach kind,INVBUF SIMPLE AO OA,$(filter-out %_250407.lib.gz,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib.gz)))\
	$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(EQ_LIB_DIR)/fakeram7_256x32.lib $(EQ_LIB_DIR)/fakeregfile_64x64.lib
comma := ,
space := $(subst ,, )
EQ_LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBERTY),'$(lib)')))

.PHONY: eqcheck equivalence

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
		$(SYNTH_SOURCES) > $$root/ref.log 2>&1 \
	&& python3 tools/eqcheck_prepare.py $(EQ_NETLIST) $$root/in/net.v --remove-port test_scan_out \
	&& cp -r $(SYNTH_DIR)/stages $$root/in/stages \
	&& sed "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" tools/eqcheck.yaml > $$root/job.yaml \
	&& cd $$root && status=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } \
	&& grep -h "Verdict" eqcheck.out && exit $$status
