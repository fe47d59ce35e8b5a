FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/hooghly_mcs.v
FLOW_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
FLOW_CORES ?= 8
OPENROAD_EXE ?= openroad
FLOORPLAN_PYTHON ?= openroad -python -exit
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit
IMAGE_SCALER ?= klayout -zz

ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/hooghly_mcs/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/hooghly_mcs/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/hooghly_mcs/base
FLOW_PLAN_DIR := $(FLOW_BUILD)/floorplan/plan
FLOW_STAMPS := $(FLOW_BUILD)/stamps
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

# The platform bars every *xp* cell, the HB delay cells with them. They are
# listed here one by one without HB, so that hold repair can use the delay
# cells. DFFHQx4 has no scan twin.
PLATFORM_XP_CELLS := $(shell sed -n 's/^MACRO \(.*xp.*\)_ASAP7_75t_R$$/\1_ASAP7*/p' $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef)
FLOW_DONT_USE := *x1p*_ASAP7* $(filter-out HB%,$(PLATFORM_XP_CELLS)) SDF* ICG* DFFHQx4*

FLOW_LEFS := $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach flavor,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
             $(PLATFORM_LEF_DIR)/fakeram7_256x32.lef $(PLATFORM_LEF_DIR)/fakeregfile_64x64.lef

FLOW_CONFIG_VALUE = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_DIR)/config.mk)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_WORK) \
  FLOW_DIR=$(FLOW_DIR) FLOW_PLAN_DIR=$(FLOW_PLAN_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOORPLAN_ODB := $(FLOW_BUILD)/floorplan/hooghly_mcs.odb
FLOORPLAN_DEF := $(FLOW_BUILD)/floorplan/hooghly_mcs.def
PLACE_ODB := $(FLOW_BUILD)/place/hooghly_mcs.odb
PLACE_DEF := $(FLOW_BUILD)/place/hooghly_mcs.def
PLACE_NETLIST := $(FLOW_BUILD)/place/hooghly_mcs.v
PLACE_CHAINS := $(FLOW_BUILD)/place/scan_chains.txt
TIMING_DIR := $(PROJECT_DIR)/build/ci-timing
TIMING_MODES := func shift capture
PLACE_TIMING := $(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/place/$(mode)_SS.rpt)
PLACE_IMAGE := $(FLOW_BUILD)/place/layout.png
PLACE_SDC := $(FLOW_BUILD)/place/hooghly_mcs.sdc
CTS_ODB := $(FLOW_BUILD)/cts/hooghly_mcs.odb
CTS_DEF := $(FLOW_BUILD)/cts/hooghly_mcs.def
GRT_ODB := $(FLOW_BUILD)/grt/hooghly_mcs.odb
GRT_DEF := $(FLOW_BUILD)/grt/hooghly_mcs.def
ROUTE_ODB := $(FLOW_BUILD)/route/hooghly_mcs.odb
ROUTE_DEF := $(FLOW_BUILD)/route/hooghly_mcs.def
FINAL_ODB := $(FLOW_BUILD)/final/hooghly_mcs.odb
FINAL_DEF := $(FLOW_BUILD)/final/hooghly_mcs.def
FINAL_GDS := $(FLOW_BUILD)/final/hooghly_mcs.gds
FINAL_NETLIST := $(FLOW_BUILD)/final/hooghly_mcs.v
FINAL_IMAGE := $(FLOW_BUILD)/final/layout.png
MACRO_POWER_VIEWS := $(addprefix $(FLOW_BUILD)/views/,fakeram7_256x32.lib fakeregfile_64x64.lib)

FLOW_CONSTRAINTS := $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))

FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) \
  $(addprefix $(FLOW_DIR)/,floorplan.py setup_dont_use.tcl plan_names.tcl pins.tcl mesh_tracks.tcl placement_plan.tcl \
    tapcell.tcl pdn.tcl post_grid.tcl scan_common.tcl scan_swap.tcl set_rc.tcl write_def.tcl)
PLACE_INPUTS := $(addprefix $(FLOW_DIR)/,setup_dont_use.tcl scan_common.tcl location_groups.tcl scan_stitch.tcl post_place.tcl port_buffers.tcl \
  pre_global_place.tcl pre_resize.tcl macro_input_buffers.tcl post_resize.tcl post_detail_place.tcl)
CTS_INPUTS := $(FLOW_CONSTRAINTS) $(addprefix $(FLOW_DIR)/,setup_dont_use.tcl set_rc.tcl cts_prepare.tcl post_cts.tcl timing_modes.tcl \
  test_clock_tree.tcl balance_test_clock.tcl location_groups.tcl clock_slews.tcl)
GRT_INPUTS := $(FLOW_CONSTRAINTS) $(addprefix $(FLOW_DIR)/,setup_dont_use.tcl set_rc.tcl global_route_setup.tcl post_global_route.tcl timing_modes.tcl \
  clock_slews.tcl)
ROUTE_INPUTS := $(addprefix $(FLOW_DIR)/,fill_rows.tcl clock_slew_eco.tcl clock_slews.tcl)
FINISH_INPUTS := $(addprefix $(FLOW_DIR)/,set_rc.tcl write_def.tcl)

.PHONY: floorplan place placed-timing layout-image floorplan-check flow-content-check cts grt route finish

floorplan: $(FLOORPLAN_DEF)
place: $(FLOORPLAN_DEF) $(PLACE_DEF) $(PLACE_TIMING) $(PLACE_IMAGE)
placed-timing: $(PLACE_TIMING)
layout-image: $(PLACE_IMAGE)
cts: $(CTS_DEF)
grt: $(GRT_DEF)
route: $(ROUTE_DEF)
finish: $(CTS_DEF) $(GRT_DEF) $(ROUTE_DEF) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_IMAGE) $(MACRO_POWER_VIEWS)

# Stages restart when the content of their inputs changes, not their dates.
# Each stamp holds the hashes of a stage's files and settings, and is
# rewritten only when that text changes. The floorplan takes config.mk up to
# its placement section, and each later stage its own section.
config_section = awk '/^\# $(1)/ {found = 1} /^\# $(or $(2),end of settings)/ {found = 0} found' $(FLOW_DIR)/config.mk
define content_stamp
$(FLOW_STAMPS)/$(1).hash: flow-content-check
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's| $(PROJECT_DIR)/| |' && $(3) | sha256sum && echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),sed '/^# placement/Q' $(FLOW_DIR)/config.mk,$(FLOW_DONT_USE) $(FLOW_CORES)))

# a new netlist is built before its hash is taken
$(FLOW_STAMPS)/floorplan.hash: $(FLOW_NETLIST)
$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(call config_section,placement,clock tree),$(FLOW_CORES)))
$(eval $(call content_stamp,cts,$(CTS_INPUTS),$(call config_section,clock tree,global routing),$(FLOW_CORES)))
$(eval $(call content_stamp,grt,$(GRT_INPUTS),$(call config_section,global routing,detailed routing),$(FLOW_CORES)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS),$(call config_section,detailed routing,finishing),$(FLOW_CORES)))
$(eval $(call content_stamp,finish,$(FINISH_INPUTS),$(call config_section,finishing,),$(FLOW_CORES)))

flow-content-check:

$(FLOORPLAN_ODB): $(FLOW_STAMPS)/floorplan.hash
	rm -rf $(ORFS_WORK) $(FLOW_BUILD)/floorplan
	mkdir -p $(FLOW_PLAN_DIR) $(ORFS_RESULTS)
	$(FLOORPLAN_PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(FLOW_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
	  --halo $(call FLOW_CONFIG_VALUE,MACRO_ROWS_HALO_X) $(call FLOW_CONFIG_VALUE,MACRO_ROWS_HALO_Y) \
	  --mesh $(call FLOW_CONFIG_VALUE,MESH_TRACK_LAYER) $(call FLOW_CONFIG_VALUE,MESH_TRACK_PERIOD) \
	  --plan $(FLOW_PLAN_DIR)/plan.tcl --outline $(FLOW_PLAN_DIR)/outline.mk --report $(FLOW_PLAN_DIR)/plan.json \
	  --core-size $(call FLOW_CONFIG_VALUE,CORE_SIZE) > $(FLOW_BUILD)/floorplan/plan.log 2>&1 || { tail -20 $(FLOW_BUILD)/floorplan/plan.log; exit 1; }
	grep '^floorplan:' $(FLOW_BUILD)/floorplan/plan.log
	cp $(FLOW_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(ORFS) vars
	cp $(ORFS_WORK)/objects/asap7/hooghly_mcs/base/vars.sh $(FLOW_BUILD)/floorplan/settings.sh
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(FLOW_BUILD)/floorplan/hooghly_mcs.sdc
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

$(FLOORPLAN_DEF): $(FLOORPLAN_ODB)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
	  FLOW_STAGE_ODB=$< FLOW_STAGE_DEF=$@ > /dev/null

$(PLACE_ODB): $(FLOORPLAN_ODB) $(FLOW_STAMPS)/place.hash
	rm -rf $(FLOW_BUILD)/place $(ORFS_RESULTS)/3_*
	mkdir -p $(FLOW_BUILD)/place
	cp $(FLOORPLAN_ODB) $(ORFS_RESULTS)/2_floorplan.odb
	cp $(FLOW_BUILD)/floorplan/hooghly_mcs.sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) do-place
	python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(ORFS_LOGS) > $(FLOW_BUILD)/place/run_time.txt
	cp $(ORFS_RESULTS)/scan_chains.txt $(PLACE_CHAINS)
	cp $(ORFS_RESULTS)/3_place.sdc $(PLACE_SDC)
	cp $(ORFS_RESULTS)/3_place.odb $@

$(PLACE_DEF): $(PLACE_ODB)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=3_write_def \
	  FLOW_STAGE_ODB=$< FLOW_STAGE_DEF=$@ FLOW_STAGE_NETLIST=$(PLACE_NETLIST) > /dev/null

ROUTE_TIMING := $(foreach mode,$(TIMING_MODES),$(foreach corner,SS FF,$(TIMING_DIR)/route/$(mode)_$(corner).rpt))
ROUTE_TIMING_ODB := $(FINAL_ODB)
ROUTE_TIMING_SPEF := $(ORFS_RESULTS)/6_final.spef
PLACE_TIMING_ODB := $(PLACE_ODB)
TIMING_INPUTS := $(FLOW_CONSTRAINTS) $(FLOW_DIR)/stage_timing.tcl $(FLOW_DIR)/set_rc.tcl

.PHONY: routed-timing
routed-timing: $(ROUTE_TIMING)

# the final report's extraction of the routed layout
$(ORFS_RESULTS)/6_final.spef: $(FINAL_ODB) ;

$(TIMING_DIR)/inputs.hash: flow-content-check
	@mkdir -p $(@D)
	@sha256sum $(TIMING_INPUTS) | sed 's| $(PROJECT_DIR)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: timing inputs changed"; fi

# One session for each mode and corner: with several loaded in one, clock
# latencies mix and the fast corner gets slow delays. The report is named
# MODE_CORNER.rpt.
timing_session = mkdir -p $(@D) && \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_LAYER_RC=$(FLOW_DIR)/set_rc.tcl \
  FLOW_TIMING_LIBS='$(call corner_libs,$(lastword $(subst _, ,$*)))' \
  FLOW_TIMING_SDC=$(dir $(FLOW_SDC))$(firstword $(subst _, ,$*)).sdc \
  FLOW_TIMING_STAGE=$(1) FLOW_TIMING_MODE=$(firstword $(subst _, ,$*)) FLOW_TIMING_CORNER=$(lastword $(subst _, ,$*)) \
  FLOW_STAGE_ODB=$(2) FLOW_TIMING_PARASITICS=$(3) FLOW_TIMING_CLOCK_TREE=$(4) FLOW_TIMING_REPORT=$@ \
  $(OPENROAD_EXE) -no_init -threads 1 -exit $(FLOW_DIR)/stage_timing.tcl > $(@:.rpt=.log) 2>&1 \
  || { rm -f $@; tail -20 $(@:.rpt=.log); exit 1; }

# ideal clocks and placement estimates, before hold repair
$(TIMING_DIR)/place/%.rpt: $(PLACE_TIMING_ODB) $(TIMING_DIR)/inputs.hash
	$(call timing_session,place,$(PLACE_TIMING_ODB),placement,0)

$(TIMING_DIR)/route/%.rpt: $(ROUTE_TIMING_ODB) $(ROUTE_TIMING_SPEF) $(TIMING_DIR)/inputs.hash
	$(call timing_session,route,$(ROUTE_TIMING_ODB),$(ROUTE_TIMING_SPEF),1)

$(PLACE_IMAGE): $(PLACE_DEF) $(FLOW_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' FLOW_STAGE_DEF=$< FLOW_IMAGE=$@ \
	  $(LAYOUT_VIEWER) $(FLOW_DIR)/layout_image.tcl > $(FLOW_BUILD)/place/layout_image.log 2>&1
	test -s $@

floorplan-check: $(PLACE_DEF) $(FLOORPLAN_DEF)
	$(FLOORPLAN_PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --def $(PLACE_DEF) \
	  --floorplan-def $(FLOORPLAN_DEF) --settings $(FLOW_BUILD)/floorplan/settings.sh --chains $(PLACE_CHAINS) \
	  --pending $(PROJECT_DIR)/signoff/pending

# Each later stage starts from the saved result of the one before, so that
# it can be run again alone.
stage_write_def = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=$(1)_write_def \
  FLOW_STAGE_ODB=$(2) FLOW_STAGE_DEF=$(3) > /dev/null
stage_run_time = python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(ORFS_LOGS) > $(1)/run_time.txt

$(CTS_ODB): $(PLACE_ODB) $(FLOW_STAMPS)/cts.hash
	rm -rf $(FLOW_BUILD)/cts $(ORFS_RESULTS)/[456]_* $(ORFS_LOGS)/[456]_*
	mkdir -p $(FLOW_BUILD)/cts
	cp $(PLACE_ODB) $(ORFS_RESULTS)/3_place.odb
	cp $(PLACE_SDC) $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-cts
	$(call stage_run_time,$(FLOW_BUILD)/cts)
	cp $(ORFS_LOGS)/4_1_cts.log $(FLOW_BUILD)/cts/cts.log
	cp $(ORFS_RESULTS)/4_cts.sdc $(FLOW_BUILD)/cts/hooghly_mcs.sdc
	cp $(ORFS_RESULTS)/4_cts.odb $@

$(CTS_DEF): $(CTS_ODB)
	$(call stage_write_def,4,$<,$@)

$(GRT_ODB): $(CTS_ODB) $(FLOW_STAMPS)/grt.hash
	rm -rf $(FLOW_BUILD)/grt $(ORFS_RESULTS)/[56]_* $(ORFS_LOGS)/[56]_*
	mkdir -p $(FLOW_BUILD)/grt
	cp $(CTS_ODB) $(ORFS_RESULTS)/4_cts.odb
	cp $(FLOW_BUILD)/cts/hooghly_mcs.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-grt
	$(call stage_run_time,$(FLOW_BUILD)/grt)
	cp $(ORFS_LOGS)/5_1_grt.log $(FLOW_BUILD)/grt/grt.log
	if [ -f $(ORFS_REPORTS)/congestion.rpt ]; then cp $(ORFS_REPORTS)/congestion.rpt $(FLOW_BUILD)/grt/congestion.rpt; \
	  else echo "global routing ended with no congestion marker" > $(FLOW_BUILD)/grt/congestion.rpt; fi
	cp $(ORFS_RESULTS)/route.guide $(FLOW_BUILD)/grt/route.guide
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(FLOW_BUILD)/grt/hooghly_mcs.sdc
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

$(GRT_DEF): $(GRT_ODB)
	$(call stage_write_def,5_1,$<,$@)

$(ROUTE_ODB): $(GRT_ODB) $(FLOW_STAMPS)/route.hash
	rm -rf $(FLOW_BUILD)/route $(ORFS_RESULTS)/5_[23]_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_* \
	  $(ORFS_LOGS)/5_[23]_* $(ORFS_LOGS)/6_*
	mkdir -p $(FLOW_BUILD)/route
	cp $(GRT_ODB) $(ORFS_RESULTS)/5_1_grt.odb
	cp $(FLOW_BUILD)/grt/hooghly_mcs.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	cp $(FLOW_BUILD)/grt/route.guide $(ORFS_RESULTS)/route.guide
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_run_time,$(FLOW_BUILD)/route)
	cp $(ORFS_LOGS)/5_2_route.log $(FLOW_BUILD)/route/route.log
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(FLOW_BUILD)/route/drc.rpt
	cp $(ORFS_RESULTS)/5_route.sdc $(FLOW_BUILD)/route/hooghly_mcs.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@

$(ROUTE_DEF): $(ROUTE_ODB)
	$(call stage_write_def,5,$<,$@)

# The final database is written before extraction, which drops the router's
# patches. The DEF for sign-off keeps the mesh track obstructions, which the
# stock report deletes from its own copy.
$(FINAL_ODB): $(ROUTE_ODB) $(FLOW_STAMPS)/finish.hash
	rm -rf $(FLOW_BUILD)/final $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_*
	mkdir -p $(FLOW_BUILD)/final
	cp $(ROUTE_ODB) $(ORFS_RESULTS)/5_route.odb
	cp $(FLOW_BUILD)/route/hooghly_mcs.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call stage_run_time,$(FLOW_BUILD)/final)
	cp $(ORFS_LOGS)/6_report.log $(FLOW_BUILD)/final/report.log
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(ORFS_RESULTS)/6_final.sdc $(FLOW_BUILD)/final/hooghly_mcs.sdc
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(ORFS_RESULTS)/6_final.odb $@

$(FINAL_DEF): $(FINAL_ODB)
	$(call stage_write_def,6,$<,$@)

$(FINAL_GDS) $(FINAL_NETLIST): $(FINAL_ODB) ;

$(FINAL_IMAGE): $(FINAL_DEF) $(FLOW_DIR)/final_image.tcl $(FLOW_DIR)/scale_image.py
	QT_QPA_PLATFORM=offscreen FLOW_LEFS='$(FLOW_LEFS)' FLOW_STAGE_DEF=$< FLOW_IMAGE=$(FLOW_BUILD)/final/layout_full.png \
	  $(LAYOUT_VIEWER) $(FLOW_DIR)/final_image.tcl > $(FLOW_BUILD)/final/layout_image.log 2>&1
	$(IMAGE_SCALER) -rd source=$(FLOW_BUILD)/final/layout_full.png -rd target=$@ -rd width=800 -r $(FLOW_DIR)/scale_image.py
	rm $(FLOW_BUILD)/final/layout_full.png
	test -s $@

# macro views for sign-off's power, which takes each macro at the
# specification's figure
$(FLOW_BUILD)/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib $(FLOW_DIR)/macro_power_view.py
	mkdir -p $(@D)
	python3 $(FLOW_DIR)/macro_power_view.py $< $@
