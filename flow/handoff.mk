HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_COMMITTED ?= $(PROJECT_DIR)/handoff
HANDOFF_THREADS ?= 2
CHECKS_DIR ?= $(PROJECT_DIR)/build/checks
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
# capture times the APB ports on tclk, where func times them on pclk
HANDOFF_MODEL_MODES := func shift capture
HANDOFF_RUN = $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit

PLATFORM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
MACRO_LIBS := $(PLATFORM_LIB_DIR)/fakeram7_256x32.lib $(PLATFORM_LIB_DIR)/fakeregfile_64x64.lib

# the kit's Liberty of one corner, in the platform's releases, macros last
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(foreach family,AO OA SIMPLE,$(PLATFORM_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIBS)

HANDOFF_GDS := $(HANDOFF_DIR)/hooghly_mcs.gds
HANDOFF_LEF := $(HANDOFF_DIR)/hooghly_mcs.lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/hooghly_mcs.v
HANDOFF_CHAINS := $(HANDOFF_DIR)/hooghly_mcs_scan_chains.txt
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODEL_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hooghly_mcs_$(mode)_$(corner).lib))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hooghly_mcs_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/hooghly_mcs_$(mode).sdc)
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/constraints/func.sdc
HANDOFF_PINS := $(HANDOFF_WORK)/pins.tsv
HANDOFF_MACROS := $(HANDOFF_WORK)/macros.tsv
HANDOFF_CLOCKS := $(foreach mode,$(HANDOFF_MODEL_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(mode)_$(corner).tsv))
HANDOFF_FIGURES := $(HANDOFF_DIR)/hooghly_mcs_figures.txt

# the abstract and the timing models are committed
HANDOFF_COMMITTED_VIEWS := $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_COMMITTED)/%,$(HANDOFF_LEF) $(HANDOFF_LIBERTY))

.PHONY: handoff handoff-compare pictures clock-tree-check clock-tree-check-placed clock-tree-check-slew slvt-share slvt-share-demo \
  layout-area layout-area-demo layout-area-cells-demo clocksim-netlist clock-controller-cut-demo clocksim-routed \
  clocksim-routed-demo final-checks final-check-demos

handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_CHAINS) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) \
  $(HANDOFF_SDC) $(HANDOFF_FIGURES) $(HANDOFF_COMMITTED_VIEWS)
	@ls -l $^

$(HANDOFF_COMMITTED)/%: $(HANDOFF_DIR)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_GDS): $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHAINS): $(PLACE_CHAINS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PINS) $(HANDOFF_MACROS) &: $(FINAL_ODB) \
  $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/handoff_names.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_PINS=$(HANDOFF_PINS) HANDOFF_MACROS=$(HANDOFF_MACROS) \
	  HANDOFF_MESH_LAYER=$(call FLOW_CONFIG_VALUE,MESH_TRACK_LAYER) \
	  HANDOFF_MESH_PERIOD=$(call FLOW_CONFIG_VALUE,MESH_TRACK_PERIOD) \
	  $(HANDOFF_RUN) $(FLOW_DIR)/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^opened [1-9]' $(HANDOFF_WORK)/abstract.log
	grep '^all [1-9].* shapes lie in' $(HANDOFF_WORK)/abstract.log
	test -s $(HANDOFF_LEF) && test -s $(HANDOFF_NETLIST) && test -s $(HANDOFF_PINS) && test -s $(HANDOFF_MACROS)

# The timing models are written from a copy of the constraints without port
# drivers, which the model would otherwise count into every arc.
$(HANDOFF_MODEL_SDC): $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	grep -q set_driving_cell $^
	! grep -q set_driving_cell $(@D)/*.sdc
	test -s $@

# parasitics of one corner; the kit has one set of extraction rules
$(HANDOFF_DIR)/hooghly_mcs_%.spef: $(FINAL_ODB) $(FLOW_DIR)/handoff_spef.tcl $(FLOW_DIR)/handoff_names.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_RC_RULES=$(PLATFORM_RC_RULES) HANDOFF_SPEF=$@ \
	  $(HANDOFF_RUN) $(FLOW_DIR)/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef_$*.log; exit 1; }
	test -s $@

# one session a mode and corner, so that no other corner's delays reach the model
define handoff_model
$(HANDOFF_DIR)/hooghly_mcs_$(1)_$(2).lib $(HANDOFF_WORK)/clocks_$(1)_$(2).tsv &: $(FINAL_ODB) \
  $(HANDOFF_DIR)/hooghly_mcs_$(2).spef $(HANDOFF_MODEL_SDC) $(FLOW_DIR)/handoff_timing.tcl $(FLOW_DIR)/handoff_names.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_LIBS='$(call corner_libs,$(2))' HANDOFF_SPEF=$(HANDOFF_DIR)/hooghly_mcs_$(2).spef \
	  HANDOFF_SDC=$(dir $(HANDOFF_MODEL_SDC))$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_LIBERTY=$(HANDOFF_DIR)/hooghly_mcs_$(1)_$(2).lib HANDOFF_CLOCKS=$(HANDOFF_WORK)/clocks_$(1)_$(2).tsv \
	  $(HANDOFF_RUN) $(FLOW_DIR)/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1; }
	test -s $(HANDOFF_DIR)/hooghly_mcs_$(1)_$(2).lib && test -s $(HANDOFF_WORK)/clocks_$(1)_$(2).tsv
endef
$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(mode),$(corner)))))

# each mode's constraints as the timer reads them on the final layout
$(HANDOFF_DIR)/hooghly_mcs_%.sdc: $(FINAL_ODB) $(HANDOFF_DIR)/hooghly_mcs_SS.spef $(wildcard $(PROJECT_DIR)/constraints/*.sdc) \
  $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/handoff_names.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_LIBS='$(call corner_libs,SS)' HANDOFF_SPEF=$(HANDOFF_DIR)/hooghly_mcs_SS.spef \
	  HANDOFF_MODE_SDC=$(PROJECT_DIR)/constraints/$*.sdc \
	  HANDOFF_WRITTEN_SDC=$@ $(HANDOFF_RUN) $(FLOW_DIR)/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	test -s $@

# pins, clocks, port budgets and macros of this layout for the chip
$(HANDOFF_FIGURES): $(HANDOFF_PINS) $(HANDOFF_MACROS) $(HANDOFF_CLOCKS) $(HANDOFF_SDC) $(FLOW_DIR)/handoff_figures.py
	python3 $(FLOW_DIR)/handoff_figures.py --pins $(HANDOFF_PINS) --macros $(HANDOFF_MACROS) \
	  --clocks $(HANDOFF_CLOCKS) --sdc $(HANDOFF_SDC) --out $@
	test -s $@

# boundary timing of two modes at one corner, arc by arc
HANDOFF_COMPARE ?= func capture
handoff-compare: $(HANDOFF_LIBERTY)
	for corner in $(HANDOFF_CORNERS); do \
	  python3 $(FLOW_DIR)/compare_models.py $(foreach mode,$(HANDOFF_COMPARE),$(HANDOFF_DIR)/hooghly_mcs_$(mode)_$$corner.lib) \
	  || exit 1; \
	done

# pictures of the final layout: the macros and pin groups, and each fast
# clock's tree over the macros
PICTURES_DIR ?= $(PROJECT_DIR)/build/pictures
PICTURE_CLOCKS := mclk fclk
PICTURE_NAMES := layout_large $(addprefix clock_tree_,$(PICTURE_CLOCKS))
PICTURES := $(foreach name,$(PICTURE_NAMES),$(PROJECT_DIR)/doc/images/$(name).png)

pictures: $(PICTURES)

$(foreach name,$(PICTURE_NAMES),$(PICTURES_DIR)/$(name).png) &: $(FINAL_DEF) $(FLOW_DIR)/handoff_pictures.tcl
	mkdir -p $(PICTURES_DIR)
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' PICTURE_DEF=$(FINAL_DEF) PICTURE_LIBS='$(call corner_libs,TT)' \
	  PICTURE_SDC=$(PROJECT_DIR)/constraints/func.sdc PICTURE_CLOCKS='$(PICTURE_CLOCKS)' PICTURE_DIR=$(PICTURES_DIR) \
	  PICTURE_WIDTH=2000 $(LAYOUT_VIEWER) $(FLOW_DIR)/handoff_pictures.tcl > $(PICTURES_DIR)/pictures.log 2>&1 \
	  || { tail -20 $(PICTURES_DIR)/pictures.log; exit 1; }
	for clock in $(PICTURE_CLOCKS); do grep "^$$clock tree: [1-9][0-9]* nets, [1-9]" $(PICTURES_DIR)/pictures.log || exit 1; done
	for name in $(PICTURE_NAMES); do test -s $(PICTURES_DIR)/$$name.png || exit 1; done

$(PICTURES): $(PROJECT_DIR)/doc/images/%.png: $(PICTURES_DIR)/%.png
	mkdir -p $(@D)
	cp $< $@

# final layout checks that the sign-off command leaves to the project
CHECK_LEFS := $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_LEF_DIR)/fakeram7_256x32.lef $(PLATFORM_LEF_DIR)/fakeregfile_64x64.lef
CLOCK_TREE_CHECK = python3 $(PROJECT_DIR)/scripts/clock_tree_check.py --lef $(CHECK_LEFS) \
  --liberty-dir $(PLATFORM_LIB_DIR) --macro-liberty $(MACRO_LIBS) --jobs 4
CLOCK_TREE_MODES = $(foreach mode,$(HANDOFF_MODES),$(mode)=$(PROJECT_DIR)/constraints/$(mode).sdc)

clock-tree-check: $(FINAL_DEF) $(HANDOFF_SPEF)
	$(CLOCK_TREE_CHECK) --def $(FINAL_DEF) --spef '$(HANDOFF_DIR)/hooghly_mcs_{corner}.spef' \
	  --mode $(CLOCK_TREE_MODES) --out $(CHECKS_DIR)/clock_tree

# the placed design has no tree yet and must fail
clock-tree-check-placed: $(PLACE_DEF)
	mkdir -p $(CHECKS_DIR)
	{ $(CLOCK_TREE_CHECK) --def $(PLACE_DEF) --layer-rc $(FLOW_DIR)/set_rc.tcl --corners SS \
	  --mode func=$(PROJECT_DIR)/constraints/func.sdc --out $(CHECKS_DIR)/clock_tree_placed || true; } \
	  | tee $(CHECKS_DIR)/clock_tree_placed.log
	grep -qx 'CLOCK_TREE FAIL' $(CHECKS_DIR)/clock_tree_placed.log

# Clock-path transition limits of 40 ps on mclk and fclk and of 30 ps on
# tclk, under the final trees', must fail, the mclk tree at load-enable clock
# gate pins among others (R13's gate pins read up to 45 ps, none over 50). In
# func tclk reaches only its trunk to the test gates and the APB clock mux.
clock-tree-check-slew: $(FINAL_DEF) $(HANDOFF_SPEF)
	mkdir -p $(CHECKS_DIR)/clock_tree_slew
	printf '%s\n' "source $(PROJECT_DIR)/constraints/func.sdc" 'set_max_transition 40 -clock_path [get_clocks {mclk fclk}]' \
	  'set_max_transition 30 -clock_path [get_clocks tclk]' > $(CHECKS_DIR)/clock_tree_slew/func.sdc
	{ $(CLOCK_TREE_CHECK) --def $(FINAL_DEF) --spef '$(HANDOFF_DIR)/hooghly_mcs_{corner}.spef' --corners SS \
	  --mode func=$(CHECKS_DIR)/clock_tree_slew/func.sdc --out $(CHECKS_DIR)/clock_tree_slew || true; } \
	  | tee $(CHECKS_DIR)/clock_tree_slew.log
	grep -q '^clock tree: mclk func SS: .*pins over the slew limit' $(CHECKS_DIR)/clock_tree_slew.log
	grep -q '^clock tree: tclk func SS: .*pins over the slew limit' $(CHECKS_DIR)/clock_tree_slew.log
	grep -Eq '^FAIL  mclk func +SS: .* clock gate pins, [1-9][0-9]* of them over the limit' $(CHECKS_DIR)/clock_tree_slew.log
	grep -qx 'CLOCK_TREE FAIL' $(CHECKS_DIR)/clock_tree_slew.log

slvt-share: $(FINAL_DEF)
	$(FLOORPLAN_PYTHON) $(PROJECT_DIR)/scripts/check_slvt_share.py --def $(FINAL_DEF) --lef $(CHECK_LEFS)

# every RVT cell taken as SLVT must fail
slvt-share-demo: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FINAL_DEF) > $(CHECKS_DIR)/slvt_demo.def
	{ $(FLOORPLAN_PYTHON) $(PROJECT_DIR)/scripts/check_slvt_share.py --def $(CHECKS_DIR)/slvt_demo.def \
	  --lef $(CHECK_LEFS) || true; } | grep -v '^\[' | tee $(CHECKS_DIR)/slvt_demo.log
	grep -qx 'SLVT_SHARE FAIL' $(CHECKS_DIR)/slvt_demo.log

# within 5% of the 85,000 placed standard cells of the plan
LAYOUT_MAX_CELLS := 89000

layout-area: $(FINAL_DEF)
	$(FLOORPLAN_PYTHON) $(PROJECT_DIR)/scripts/layout_area.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) \
	  --max-cells $(LAYOUT_MAX_CELLS)

# the floorplan's cells are not placed yet and must fail
layout-area-demo: $(FLOORPLAN_DEF)
	mkdir -p $(CHECKS_DIR)
	{ $(FLOORPLAN_PYTHON) $(PROJECT_DIR)/scripts/layout_area.py --def $(FLOORPLAN_DEF) --lef $(CHECK_LEFS) \
	  --max-cells $(LAYOUT_MAX_CELLS) || true; } | grep -v '^\[' | tee $(CHECKS_DIR)/layout_area_demo.log
	grep -qx 'FAIL  placement: .* instances not placed, first .*' $(CHECKS_DIR)/layout_area_demo.log
	grep -qx 'LAYOUT_AREA FAIL' $(CHECKS_DIR)/layout_area_demo.log

# The final layout with more buffers added than the bound allows must fail on
# the count alone. The buffers are placed over the first placed cell, since
# the check does not look at overlaps.
layout-area-cells-demo: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	awk -v extra=$$(($(LAYOUT_MAX_CELLS) + 1)) '/^COMPONENTS [0-9]+ ;/ { $$2 += extra } \
	  !place && /_ASAP7_75t_[RLS]+ .*\+ PLACED \(/ { \
	    match($$0, /\( -?[0-9]+ -?[0-9]+ \) [NSEFW]+/); place = substr($$0, RSTART, RLENGTH) } \
	  /^END COMPONENTS/ { for (cell = 1; cell <= extra; cell++) \
	    printf "    - cell_count_demo_%d BUFx2_ASAP7_75t_R + PLACED %s ;\n", cell, place } \
	  { print }' $< > $(CHECKS_DIR)/layout_area_cells_demo.def
	{ $(FLOORPLAN_PYTHON) $(PROJECT_DIR)/scripts/layout_area.py --def $(CHECKS_DIR)/layout_area_cells_demo.def \
	  --lef $(CHECK_LEFS) --max-cells $(LAYOUT_MAX_CELLS) || true; } | grep -v '^\[' \
	  | tee $(CHECKS_DIR)/layout_area_cells_demo.log
	grep -qx 'PASS  placement: 0 instances not placed' $(CHECKS_DIR)/layout_area_cells_demo.log
	grep -qx 'FAIL  cell count: [0-9]* standard cells placed (at most $(LAYOUT_MAX_CELLS))' \
	  $(CHECKS_DIR)/layout_area_cells_demo.log
	grep -qx 'LAYOUT_AREA FAIL' $(CHECKS_DIR)/layout_area_cells_demo.log

# both controllers cut out of the final netlist, through the controller testbench
clocksim-netlist: $(HANDOFF_NETLIST)
	for domain in mclk fclk; do \
	  python3 $(PROJECT_DIR)/scripts/cut_clock_controller.py --netlist $(HANDOFF_NETLIST) --domain $$domain \
	    --cell-models $(KIT_CELL_MODELS) --out $(CHECKS_DIR)/clock_controller || exit 1; \
	  $(MAKE) --no-print-directory clocksim CLOCK_SIM_FILES=$(CHECKS_DIR)/clock_controller/$${domain}_clock_controller.f \
	    CLOCK_SIM_DIR=$(CHECKS_DIR)/clock_controller/$${domain}_sim CLOCK_SIM_OPTIONS=-nospecify || exit 1; \
	done

# a controller whose capture pin is tied off must not be cut out
clock-controller-cut-demo: $(HANDOFF_NETLIST)
	mkdir -p $(CHECKS_DIR)/clock_controller_demo
	sed "s/(test_capture_mclk)/(1'b0)/" $(HANDOFF_NETLIST) > $(CHECKS_DIR)/clock_controller_demo/tied.v
	{ python3 $(PROJECT_DIR)/scripts/cut_clock_controller.py --netlist $(CHECKS_DIR)/clock_controller_demo/tied.v \
	  --domain mclk --cell-models $(KIT_CELL_MODELS) --out $(CHECKS_DIR)/clock_controller_demo || true; } \
	  | tee $(CHECKS_DIR)/clock_controller_demo.log
	grep -qx 'CONTROLLER_CUT FAIL' $(CHECKS_DIR)/clock_controller_demo.log

# both controllers cut out of the final netlist, with the layout's delays of
# each corner under the func and the shift constraints
CLOCKSIM_ROUTED_DIR := $(CHECKS_DIR)/clock_controller_routed
CLOCKSIM_ROUTED_DOMAINS := mclk fclk
CLOCKSIM_ROUTED_MODES := func shift
CLOCKSIM_ROUTED_LOGS := $(foreach domain,$(CLOCKSIM_ROUTED_DOMAINS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach mode,$(CLOCKSIM_ROUTED_MODES),$(CLOCKSIM_ROUTED_DIR)/$(domain)_$(mode)_$(corner).log)))

clocksim-routed: $(CLOCKSIM_ROUTED_LOGS)
	for log in $^; do \
	  grep -q '^CLOCKSIM PASS' $$log || { echo "$$log has no pass"; exit 1; }; \
	  echo "$$(basename $$log .log): $$(grep '^CLOCKSIM_ROOT' $$log)"; \
	done
	@echo "CLOCKSIM_ROUTED PASS $(words $^) runs"

$(CLOCKSIM_ROUTED_DIR)/cut/%/clock_controller.f: $(HANDOFF_NETLIST) $(PROJECT_DIR)/scripts/cut_clock_controller.py
	rm -rf $(@D)
	python3 $(PROJECT_DIR)/scripts/cut_clock_controller.py --netlist $(HANDOFF_NETLIST) --domain $* \
	  --cell-models $(KIT_CELL_MODELS) --out $(@D)
	mv $(@D)/$*_clock_controller.f $@

# one session a corner and mode, so that no other corner's delays reach the file
define clocksim_routed_sdf
$(CLOCKSIM_ROUTED_DIR)/$(1)_$(2).sdf.gz: $(FINAL_ODB) $(HANDOFF_DIR)/hooghly_mcs_$(2).spef \
  $(wildcard $(PROJECT_DIR)/constraints/*.sdc) $(FLOW_DIR)/controller_sdf.tcl $(FLOW_DIR)/handoff_names.tcl
	mkdir -p $(CLOCKSIM_ROUTED_DIR)
	CONTROLLER_SDF_ODB=$(FINAL_ODB) CONTROLLER_SDF_LIBS='$(call corner_libs,$(2))' \
	  CONTROLLER_SDF_SPEF=$(HANDOFF_DIR)/hooghly_mcs_$(2).spef CONTROLLER_SDF_SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	  CONTROLLER_SDF=$$@ $(HANDOFF_RUN) $(FLOW_DIR)/controller_sdf.tcl > $(CLOCKSIM_ROUTED_DIR)/sdf_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(CLOCKSIM_ROUTED_DIR)/sdf_$(1)_$(2).log; rm -f $$@; exit 1; }
	test -s $$@

$(foreach domain,$(CLOCKSIM_ROUTED_DOMAINS),$(CLOCKSIM_ROUTED_DIR)/$(domain)_$(1)_$(2).sdf) &: \
  $(CLOCKSIM_ROUTED_DIR)/$(1)_$(2).sdf.gz \
  $(foreach domain,$(CLOCKSIM_ROUTED_DOMAINS),$(CLOCKSIM_ROUTED_DIR)/cut/$(domain)/clock_controller.f) \
  $(PROJECT_DIR)/scripts/reduce_controller_sdf.py
	python3 $(PROJECT_DIR)/scripts/reduce_controller_sdf.py --sdf $(CLOCKSIM_ROUTED_DIR)/$(1)_$(2).sdf.gz \
	  --cell-models $(KIT_CELL_MODELS) $(foreach domain,$(CLOCKSIM_ROUTED_DOMAINS),--cut $(domain) \
	  $(CLOCKSIM_ROUTED_DIR)/cut/$(domain)/$(domain)_clock_controller.v $(CLOCKSIM_ROUTED_DIR)/$(domain)_$(1)_$(2).sdf) \
	  || { rm -f $(foreach domain,$(CLOCKSIM_ROUTED_DOMAINS),$(CLOCKSIM_ROUTED_DIR)/$(domain)_$(1)_$(2).sdf); exit 1; }
endef
$(foreach mode,$(CLOCKSIM_ROUTED_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call clocksim_routed_sdf,$(mode),$(corner)))))

# A failed run leaves its output under .part, so that it is run again.
define clocksim_routed_run
$(filter $(CLOCKSIM_ROUTED_DIR)/$(1)_%,$(CLOCKSIM_ROUTED_LOGS)): $(CLOCKSIM_ROUTED_DIR)/$(1)_%.log: \
  $(CLOCKSIM_ROUTED_DIR)/$(1)_%.sdf $(CLOCKSIM_ROUTED_DIR)/cut/$(1)/clock_controller.f \
  $(CLOCK_SIM_TESTBENCH) $(PROJECT_DIR)/tests/clock_controller/run_clock_sim.py
	$(CLOCK_SIM_ROUTED_RUN) --files $(CLOCKSIM_ROUTED_DIR)/cut/$(1)/clock_controller.f --domain $(1) --sdf $$< \
	  --out $(CLOCKSIM_ROUTED_DIR)/$(1)_$$* > $$@.part 2>&1 || { cat $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(foreach domain,$(CLOCKSIM_ROUTED_DOMAINS),$(eval $(call clocksim_routed_run,$(domain))))

# a functional rise through the root cell stretched to 250 ps must fail
clocksim-routed-demo: $(CLOCKSIM_ROUTED_DIR)/mclk_func_TT.sdf $(CLOCKSIM_ROUTED_DIR)/cut/mclk/clock_controller.f
	mkdir -p $(CHECKS_DIR)/clock_controller_routed_demo
	sed '/(INSTANCE u_mclk_controller\\.u_combine\\.u_cell)/,/^ )/s/(IOPATH A Y ([0-9.:]*)/(IOPATH A Y (250:250:250)/' \
	  $< > $(CHECKS_DIR)/clock_controller_routed_demo/stretched.sdf
	grep -q 'IOPATH A Y (250:250:250)' $(CHECKS_DIR)/clock_controller_routed_demo/stretched.sdf
	{ $(CLOCK_SIM_ROUTED_RUN) --files $(word 2,$^) --domain mclk --sdf $(CHECKS_DIR)/clock_controller_routed_demo/stretched.sdf \
	  --out $(CHECKS_DIR)/clock_controller_routed_demo || true; } | tee $(CHECKS_DIR)/clock_controller_routed_demo.log
	grep -q 'CLOCKSIM_ERROR mclk runt' $(CHECKS_DIR)/clock_controller_routed_demo.log
	grep -q '^CLOCKSIM FAIL' $(CHECKS_DIR)/clock_controller_routed_demo.log

final-checks: clock-tree-check slvt-share layout-area scan-shift clocksim-netlist

# each of these must see its check fail
final-check-demos: clock-tree-check-placed clock-tree-check-slew slvt-share-demo layout-area-demo \
  layout-area-cells-demo clock-controller-cut-demo scan-shift-broken
