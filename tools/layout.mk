# Layout commands

LAYOUT_THREADS := 4
PLACE_STAGES := 1_floorplan 2_scan_swap 3_pdn 4_global_place 5_scan_stitch 6_place
ROUTE_STAGES := 7_cts 7_scan_clock 8_route 9_eco_shift 9_eco final
CORNERS := slow typ fast
SLICE_LAYOUT := build/vrs_slice/layout

.PHONY: layout layout-slice layout-top layout-check layout-check-bad
.SECONDARY: $(foreach level,vrs_slice lualaba_vrs,$(foreach stage,$(PLACE_STAGES) $(ROUTE_STAGES),build/$(level)/layout/$(stage).odb))

layout: layout-slice layout-top
layout-slice: $(SLICE_LAYOUT)/final.gds $(SLICE_LAYOUT)/place.png $(SLICE_LAYOUT)/final.png $(SLICE_LAYOUT)/vrs_slice.lef \
  $(foreach corner,$(CORNERS),$(SLICE_LAYOUT)/vrs_slice_$(corner).lib)
layout-top: build/lualaba_vrs/layout/final.gds build/lualaba_vrs/layout/place.png build/lualaba_vrs/layout/final.png

# Environment of every stage of a level
layout_env = DESIGN=$(1) LAYOUT_DIR=build/$(1)/layout NETLIST=build/$(1)/synth.v \
  SDC_FILE=flow/constraints/$(1)_func.sdc SHIFT_SDC_FILE=flow/constraints/$(1)_shift.sdc SLICE_LAYOUT_DIR=$(SLICE_LAYOUT) LAYOUT_TOOL_HOOK=tools/layout_hook.tcl

# Run one stage script of a level in the router, with its log beside the database
define run_stage
	@mkdir -p build/$(1)/layout
	@echo "layout $(1): $(2)"
	@$(call layout_env,$(1)) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/layout/$(2).tcl \
	  > build/$(1)/layout/$(2).log 2>&1 || { tail -20 build/$(1)/layout/$(2).log; exit 1; }
endef

# Run one routed timing ECO of a level; $(2) mode, $(3) stage it starts from, $(4) stage it writes
define run_eco
	@echo "layout $(1): eco $(2)"
	@$(call layout_env,$(1)) ECO_MODE=$(2) ECO_FROM=$(3) ECO_TO=$(4) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit \
	  flow/layout/eco.tcl > build/$(1)/layout/eco_$(2).log 2>&1 || { tail -20 build/$(1)/layout/eco_$(2).log; exit 1; }
endef

LAYOUT_COMMON := flow/layout/setup.tcl flow/layout/kit.tcl flow/layout/outline.tcl tools/layout.mk tools/layout_hook.tcl

# Stages, each from the database of the one before
build/%/layout/1_floorplan.odb: build/%/synth.v flow/layout/floorplan.tcl flow/layout/floorplan_%.tcl \
  flow/layout/settings_%.tcl flow/constraints/%_func.sdc flow/constraints/%_common.sdc $(LAYOUT_COMMON)
	$(call run_stage,$*,floorplan)
build/%/layout/2_scan_swap.odb: build/%/layout/1_floorplan.odb flow/layout/scan_swap.tcl
	$(call run_stage,$*,scan_swap)
build/%/layout/3_pdn.odb: build/%/layout/2_scan_swap.odb flow/layout/pdn.tcl flow/layout/pdn_%.tcl
	$(call run_stage,$*,pdn)
build/%/layout/4_global_place.odb: build/%/layout/3_pdn.odb flow/layout/global_place.tcl
	$(call run_stage,$*,global_place)
build/%/layout/5_scan_stitch.odb: build/%/layout/4_global_place.odb flow/layout/scan_stitch.tcl
	$(call run_stage,$*,scan_stitch)
build/%/layout/6_place.odb: build/%/layout/5_scan_stitch.odb flow/layout/place.tcl
	$(call run_stage,$*,place)
build/%/layout/7_cts.odb: build/%/layout/6_place.odb flow/layout/cts.tcl
	$(call run_stage,$*,cts)
build/%/layout/7_scan_clock.odb: build/%/layout/7_cts.odb flow/layout/scan_clock.tcl flow/constraints/%_shift.sdc
	$(call run_stage,$*,scan_clock)
build/%/layout/8_route.odb: build/%/layout/7_scan_clock.odb flow/layout/route.tcl
	$(call run_stage,$*,route)
build/%/layout/9_eco_shift.odb: build/%/layout/8_route.odb flow/layout/eco.tcl flow/constraints/%_shift.sdc
	$(call run_eco,$*,shift,8_route,9_eco_shift)
build/%/layout/9_eco.odb: build/%/layout/9_eco_shift.odb flow/layout/eco.tcl
	$(call run_eco,$*,func,9_eco_shift,9_eco)
build/%/layout/final.odb: build/%/layout/9_eco.odb flow/layout/finish.tcl
	$(call run_stage,$*,finish)

# Merge the routed level with the layouts of its cells, SRAMs and slices
build/%/layout/final.gds: build/%/layout/final.odb flow/layout/stream_gds.py
	@echo "layout $*: GDS"
	@klayout -zz -r flow/layout/stream_gds.py -rd design=$* -rd layout_dir=build/$*/layout -rd slice_dir=$(SLICE_LAYOUT) \
	  > build/$*/layout/gds.log 2>&1 || { tail -20 build/$*/layout/gds.log; exit 1; }
build/lualaba_vrs/layout/final.gds: $(SLICE_LAYOUT)/final.gds

# The top reads the slice's abstract and its slow timing model
build/lualaba_vrs/layout/1_floorplan.odb: $(SLICE_LAYOUT)/vrs_slice.lef $(SLICE_LAYOUT)/vrs_slice_slow.lib \
  tests/cases/release_pins/lualaba_vrs_1.0.txt

# Slice abstract, and a timing model for each corner in a session of its own, from the routed slice
$(SLICE_LAYOUT)/vrs_slice.lef: $(SLICE_LAYOUT)/final.odb flow/layout/abstract.tcl
	$(call run_stage,vrs_slice,abstract)
$(SLICE_LAYOUT)/vrs_slice_%.lib: $(SLICE_LAYOUT)/final.odb flow/layout/timing_model.tcl
	@echo "layout vrs_slice: timing model $*"
	@$(call layout_env,vrs_slice) CORNER=$* laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/layout/timing_model.tcl \
	  > $(SLICE_LAYOUT)/timing_model_$*.log 2>&1 || { tail -20 $(SLICE_LAYOUT)/timing_model_$*.log; exit 1; }

# Pictures of a placed and a routed level, drawn from their DEFs with the cells coloured by unit
define draw_stage
	@echo "layout $(1): picture of $(2)"
	@klayout -zz -r flow/layout/image.py -rd design=$(1) -rd def_file=build/$(1)/layout/$(2).def -rd image_file=$@ \
	  -rd slice_dir=$(SLICE_LAYOUT) -rd title="$(1) $(3)" \
	  > build/$(1)/layout/image_$(2).log 2>&1 || { tail -20 build/$(1)/layout/image_$(2).log; exit 1; }
endef
build/%/layout/place.png: build/%/layout/6_place.odb flow/layout/image.py
	$(call draw_stage,$*,6_place,placed)
build/%/layout/final.png: build/%/layout/final.odb flow/layout/image.py
	$(call draw_stage,$*,final,routed)
build/lualaba_vrs/layout/place.png build/lualaba_vrs/layout/final.png: $(SLICE_LAYOUT)/vrs_slice.lef

# Copy the pictures of both levels into the documents
LAYOUT_PICTURES := $(foreach level,vrs_slice lualaba_vrs,$(foreach stage,place final,build/$(level)/layout/$(stage).png))
.PHONY: layout-pictures
layout-pictures: $(LAYOUT_PICTURES)
	@for picture in $(LAYOUT_PICTURES); do \
	  level=$$(basename $$(dirname $$(dirname $$picture))); \
	  cp $$picture doc/images/$${level}_$$(basename $$picture); \
	  echo "layout: copied $$picture to doc/images/$${level}_$$(basename $$picture)"; \
	done

# Floorplan and scan targets of both levels, placed and routed
layout-check: build/vrs_slice/layout/6_place.odb build/lualaba_vrs/layout/6_place.odb \
  build/vrs_slice/layout/final.odb build/lualaba_vrs/layout/final.odb
	$(call layout_env,vrs_slice) openroad -no_splash -exit flow/check_floorplan.tcl
	$(call layout_env,lualaba_vrs) openroad -no_splash -exit flow/check_floorplan.tcl
	$(call layout_env,vrs_slice) CHECK_DEF=build/vrs_slice/layout/final.def openroad -no_splash -exit flow/check_floorplan.tcl
	$(call layout_env,lualaba_vrs) CHECK_DEF=build/lualaba_vrs/layout/final.def openroad -no_splash -exit flow/check_floorplan.tcl

# The check must reject a slice with a flipped SRAM and a pin on the wrong side, and a top with a wide die, a north
# pin over the west band and the register port's cells outside the north band. Both bad layouts also lack a spare
# cell, tie a spare input wrong, load a spare output, clock or chain a spare flip-flop and leave cells far from every
# spare group, and each of those parts must report its own failure.
layout-check-bad: build/vrs_slice/layout/6_place.odb build/lualaba_vrs/layout/6_place.odb tests/cases/bad_floorplan/make_bad_floorplan.tcl
	@for level in vrs_slice lualaba_vrs; do \
	  bad=build/$$level/layout/bad_floorplan.def; \
	  log=build/$$level/layout/check_bad.log; \
	  $(call layout_env,$$level) BAD_DEF=$$bad openroad -no_splash -exit tests/cases/bad_floorplan/make_bad_floorplan.tcl \
	    > build/$$level/layout/bad_floorplan.log 2>&1 || { tail -20 build/$$level/layout/bad_floorplan.log; exit 1; }; \
	  grep -E "^(flipped|moved|widened|deleted|connected|spliced)" build/$$level/layout/bad_floorplan.log; \
	  if $(call layout_env,$$level) CHECK_DEF=$$bad openroad -no_splash -exit flow/check_floorplan.tcl > $$log 2>&1; then \
	    echo "the check passed a bad floorplan of $$level"; exit 1; \
	  fi; \
	  grep "^FAIL" $$log; \
	  grep -q "^check: [0-9]* failed" $$log || { tail -20 $$log; echo "the check did not finish on the bad floorplan of $$level"; exit 1; }; \
	  case $$level in \
	    vrs_slice) parts="orientation pin_sides groups spare_ties spare_outputs spare_flops spare_spacing";; \
	    *) parts="aspect north_pins band groups spare_ties spare_outputs spare_flops spare_spacing";; \
	  esac; \
	  for part in $$parts; do \
	    grep -q "^FAIL $$part:" $$log || { echo "the check did not fail $$part on the bad floorplan of $$level"; exit 1; }; \
	  done; \
	  echo "the check rejected the bad floorplan of $$level in each of: $$parts"; \
	done

# Abstract and timing models of the top, for the hand-off
TOP_LAYOUT := build/lualaba_vrs/layout
.PHONY: layout-views
layout-views: $(TOP_LAYOUT)/lualaba_vrs.lef $(foreach corner,$(CORNERS),$(TOP_LAYOUT)/lualaba_vrs_$(corner).lib)
$(TOP_LAYOUT)/lualaba_vrs.lef: $(TOP_LAYOUT)/final.odb flow/layout/abstract.tcl
	$(call run_stage,lualaba_vrs,abstract)
$(TOP_LAYOUT)/lualaba_vrs_%.lib: $(TOP_LAYOUT)/final.odb flow/layout/timing_model.tcl
	@echo "layout lualaba_vrs: timing model $*"
	@$(call layout_env,lualaba_vrs) CORNER=$* laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/layout/timing_model.tcl \
	  > $(TOP_LAYOUT)/timing_model_$*.log 2>&1 || { tail -20 $(TOP_LAYOUT)/timing_model_$*.log; exit 1; }

# Hand-off views of both levels, from the routed layouts as they stand
# The layouts are inputs here, not targets, because the dates of a fresh checkout would have make route them again.
# A view is redone only when the content of one of its inputs changes, so its stamp holds their hash, not a date.
VIEW_DIR := build/handoff
VIEW_WORK := build/handoff_work
# The top's views come from its layout folder; give another in HANDOFF_TOP_LAYOUT to take them from there.
HANDOFF_TOP_LAYOUT ?= build/lualaba_vrs/layout
view_layout_dir = $(if $(filter lualaba_vrs,$(1)),$(HANDOFF_TOP_LAYOUT),build/$(1)/layout)
VIEW_LEVELS := vrs_slice lualaba_vrs
VIEW_MODES := func shift
RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
corner_libs_slow := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
corner_libs_typ := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
corner_libs_fast := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# Hash the stamp's prerequisites and the layout files with a tool's version, and rewrite the stamp only when the
# hash differs. The layout files are no prerequisites, since make would rebuild them by date.
# $(1) command that prints the version of the tool that makes the view, $(2) layout files
define view_stamp
	@mkdir -p $(@D)
	@for input in $(filter-out FORCE,$^) $(2); do \
	  [ -s $$input ] || { echo "handoff: $$input is missing or empty, so the view cannot be made"; exit 1; }; \
	done
	@hash=$$( { $(1); cat $(filter-out FORCE,$^) $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@; echo "handoff: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Layout files and scripts that every view session of a level reads
view_layout = $(call view_layout_dir,$(1))/final.odb $(if $(filter lualaba_vrs,$(1)),$(SLICE_LAYOUT)/vrs_slice.lef)
view_scripts = flow/layout/setup.tcl flow/layout/kit.tcl flow/layout/outline.tcl flow/layout/settings_$(1).tcl \
  tools/layout_hook.tcl tools/layout.mk

# Run one view session of a level; $(2) script, $(3) log name, $(4) further environment
define run_view
	@mkdir -p $(VIEW_DIR)/$(1) $(VIEW_WORK)
	@echo "handoff $(1): $(3)"
	@$(call layout_env,$(1)) LAYOUT_DIR=$(call view_layout_dir,$(1)) VIEW_DIR=$(VIEW_DIR)/$(1) $(4) \
	  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/layout/$(2).tcl \
	  > $(VIEW_WORK)/$(1)_$(3).log 2>&1 || { tail -20 $(VIEW_WORK)/$(1)_$(3).log; exit 1; }
endef

# Abstract and netlist with supplies of a level
define level_views
$(VIEW_WORK)/$(1)_abstract.hash: FORCE $(call view_scripts,$(1)) flow/layout/abstract.tcl $(corner_libs_slow)
	$$(call view_stamp,laypnr -version,$(call view_layout,$(1)))
$(VIEW_DIR)/$(1)/$(1).lef $(VIEW_DIR)/$(1)/$(1)_power.v &: $(VIEW_WORK)/$(1)_abstract.hash
	$$(call run_view,$(1),abstract,abstract)
endef

# Timing model of a level in one mode at one corner, a session each
# The functional session extracts the corner's parasitics, and the shift session reads them. A parent reads its
# blocks through their models of the same mode and corner.
define corner_views
$(VIEW_WORK)/$(1)_$(2)_$(3).hash: FORCE $(call view_scripts,$(1)) flow/layout/timing_model.tcl \
  $(wildcard flow/constraints/$(1)_*.sdc) /opt/signoff/sdc.tcl $(corner_libs_$(3)) \
  $(if $(filter func,$(2)),$(RC_RULES),$(VIEW_DIR)/$(1)/$(1)_$(3).spef) \
  $(if $(filter lualaba_vrs,$(1)),$(VIEW_DIR)/vrs_slice/vrs_slice_$(2)_$(3).lib)
	$$(call view_stamp,laypnr -version,$(call view_layout,$(1)))
$(if $(filter func,$(2)),$(VIEW_DIR)/$(1)/$(1)_$(3).spef) $(VIEW_DIR)/$(1)/$(1)_$(2)_$(3).lib &: $(VIEW_WORK)/$(1)_$(2)_$(3).hash
	$$(call run_view,$(1),timing_model,$(2)_$(3),CORNER=$(3) MODE=$(2) SDC_FILE=flow/constraints/$(1)_$(2).sdc \
	  $(if $(filter shift,$(2)),SPEF_FILE=$(VIEW_DIR)/$(1)/$(1)_$(3).spef) \
	  $(if $(filter lualaba_vrs,$(1)),BLOCK_MODEL_DIR=$(VIEW_DIR)/vrs_slice))
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call corner_views,$(level),$(mode),$(corner))))))

LAYOUT_VIEWS := $(foreach level,$(VIEW_LEVELS),$(VIEW_DIR)/$(level)/$(level).lef $(VIEW_DIR)/$(level)/$(level)_power.v \
  $(foreach corner,$(CORNERS),$(VIEW_DIR)/$(level)/$(level)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(level)/$(level)_$(mode)_$(corner).lib)))
