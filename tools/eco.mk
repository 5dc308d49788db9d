# Release 1.2 ECO commands

ECO_DIR := build/eco
ECO_DESIGN := designs/lualaba_vrs_eco.json

.PHONY: eco-synth
.PRECIOUS: $(ECO_DIR)/lualaba_vrs/synth.hash

eco-synth: $(ECO_DIR)/lualaba_vrs/synth.v

# Synthesize the patched top with release 1.1's script and settings
# The stamp holds the hash of the patched sources, so the netlist is rebuilt only when their content changes.
$(ECO_DIR)/lualaba_vrs/synth.hash: FORCE eco-sources
	@mkdir -p $(@D)
	@hash=$$( { gatesyn --version; cat $(ECO_DESIGN) $$(jq -r '.files[]' $(ECO_DESIGN)) flow/constraints/lualaba_vrs_func.sdc \
	  flow/constraints/lualaba_vrs_common.sdc /opt/signoff/sdc.tcl tools/synth.tcl; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@; echo "synthesis inputs of the ECO changed"; fi
$(ECO_DIR)/lualaba_vrs/synth.v: $(ECO_DIR)/lualaba_vrs/synth.hash
	@echo "synthesizing the patched lualaba_vrs with $(SYNTH_THREADS) threads"
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl lualaba_vrs $(ECO_DIR)/lualaba_vrs flow/constraints/lualaba_vrs_func.sdc \
	  $$(jq -r '.files[]' $(ECO_DESIGN)) > $(ECO_DIR)/lualaba_vrs/synth.log 2>&1 || { tail -20 $(ECO_DIR)/lualaba_vrs/synth.log; exit 1; }
	@grep -h "FLOW-040\|synthesis of" $(ECO_DIR)/lualaba_vrs/synth.log

# ECO layout on release 1.1's routed top

ECO_TOP := $(ECO_DIR)/lualaba_vrs
ECO_LAYOUT := $(ECO_TOP)/layout
RELEASE_LAYOUT := build/lualaba_vrs/layout
CELL_LEF := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
ECO_STAGES := eco_patch eco_route 9_eco_shift 9_eco final

.PHONY: eco-cones eco-layout eco-layout-views
.PRECIOUS: $(ECO_TOP)/%.hash $(ECO_LAYOUT)/%.hash $(foreach stage,start $(ECO_STAGES),$(ECO_LAYOUT)/$(stage).odb)

eco-layout: $(foreach type,odb def v spef gds png,$(ECO_LAYOUT)/final.$(type))

# Environment of every ECO stage
# The settings of the ECO are settings_lualaba_vrs_eco.tcl, which sources release 1.1's and adds its own.
eco_env = DESIGN=lualaba_vrs_eco LAYOUT_DIR=$(ECO_LAYOUT) NETLIST=$(ECO_TOP)/synth.v \
  SDC_FILE=flow/constraints/lualaba_vrs_func.sdc SHIFT_SDC_FILE=flow/constraints/lualaba_vrs_shift.sdc \
  SLICE_LAYOUT_DIR=$(SLICE_LAYOUT) LAYOUT_TOOL_HOOK=tools/layout_hook.tcl ECO_CONES=$(ECO_TOP)/cones.tcl
ECO_COMMON := flow/layout/setup.tcl flow/layout/kit.tcl flow/layout/outline.tcl flow/layout/settings_lualaba_vrs.tcl \
  flow/layout/settings_lualaba_vrs_eco.tcl flow/constraints/lualaba_vrs_func.sdc flow/constraints/lualaba_vrs_shift.sdc \
  flow/constraints/lualaba_vrs_common.sdc tools/layout_hook.tcl tools/eco.mk

# Hash the stamp's prerequisites, the files in $(1) and the version printed by $(2), and rewrite the stamp only when
# the hash differs. Release 1.1's files are hashed, not prerequisites, so that make never rebuilds them by date.
define eco_stamp
	@mkdir -p $(@D)
	@for input in $(filter-out FORCE,$^) $(1); do \
	  [ -s $$input ] || { echo "eco: $$input is missing or empty"; exit 1; }; \
	done
	@hash=$$( { $(2); cat $(filter-out FORCE,$^) $(1); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@; echo "eco: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one ECO stage script in the router, with its log beside the database; $(1) script, $(2) log, $(3) environment
define eco_stage
	@echo "eco layout: $(2)"
	@$(eco_env) $(3) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit flow/layout/$(1).tcl \
	  > $(ECO_LAYOUT)/$(2).log 2>&1 || { tail -20 $(ECO_LAYOUT)/$(2).log; exit 1; }
endef

# Report a stage: cells and wires against release 1.1's routed top, then timing and the new gate's clock in each
# mode at each corner, a session each
define eco_stage_report
	@python3 flow/scripts/eco_compare.py $(RELEASE_LAYOUT)/9_eco.def $(ECO_LAYOUT)/$(1).def \
	  > $(ECO_LAYOUT)/reports/eco_$(1)_compare.rpt || { cat $(ECO_LAYOUT)/reports/eco_$(1)_compare.rpt; exit 1; }
	@sed -n 2,3p $(ECO_LAYOUT)/reports/eco_$(1)_compare.rpt | sed 's/^/eco $(1): /'
	@for run in func:slow func:typ func:fast shift:slow shift:fast; do \
	  $(eco_env) ECO_STAGE=$(1) ECO_MODE=$${run%:*} ECO_CORNER=$${run#*:} laypnr -threads $(LAYOUT_THREADS) -no_splash \
	    -exit flow/layout/eco_report.tcl > $(ECO_LAYOUT)/report_$(1).log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/report_$(1).log; exit 1; }; \
	  grep -E "^eco report .*(WNS|lead)" $(ECO_LAYOUT)/report_$(1).log; \
	done
endef

# Cone count: the changed registers' fan-in cones in the patched netlist, and the release's gates left dead
$(ECO_TOP)/cones.hash: FORCE $(ECO_TOP)/synth.v flow/scripts/eco_cones.py
	$(call eco_stamp,build/lualaba_vrs/synth.v $(RELEASE_LAYOUT)/final.v $(CELL_LEF) $(SLICE_LAYOUT)/vrs_slice.lef,true)
$(ECO_TOP)/cones.tcl $(ECO_TOP)/cones.rpt &: $(ECO_TOP)/cones.hash
	@python3 flow/scripts/eco_cones.py --patched $(ECO_TOP)/synth.v --release build/lualaba_vrs/synth.v \
	  --routed $(RELEASE_LAYOUT)/final.v --lef $(CELL_LEF) --lef $(SLICE_LAYOUT)/vrs_slice.lef \
	  --data $(ECO_TOP)/cones.tcl --report $(ECO_TOP)/cones.rpt > $(ECO_TOP)/cones.log 2>&1 \
	  || { cat $(ECO_TOP)/cones.log; exit 1; }
	@grep -E "^(new|changed|cone cells|cells of)" $(ECO_TOP)/cones.rpt

# A copy of release 1.1's routed top before fill
$(ECO_LAYOUT)/start.hash: FORCE
	$(call eco_stamp,$(RELEASE_LAYOUT)/9_eco.odb $(RELEASE_LAYOUT)/9_eco.def,true)
$(ECO_LAYOUT)/start.odb: $(ECO_LAYOUT)/start.hash
	@mkdir -p $(ECO_LAYOUT)/reports
	cp $(RELEASE_LAYOUT)/9_eco.odb $@

# Stages, each from the database of the one before
$(ECO_LAYOUT)/eco_patch.hash: FORCE $(ECO_LAYOUT)/start.odb $(ECO_TOP)/cones.tcl flow/layout/eco_patch.tcl $(ECO_COMMON)
	$(call eco_stamp,,laypnr -version)
$(ECO_LAYOUT)/eco_patch.odb: $(ECO_LAYOUT)/eco_patch.hash
	$(call eco_stage,eco_patch,eco_patch)
	@grep -E "^eco patch: (placement|repaired|global_route|chain link)" $(ECO_LAYOUT)/eco_patch.log
	$(call eco_stage_report,eco_patch)

$(ECO_LAYOUT)/eco_route.hash: FORCE $(ECO_LAYOUT)/eco_patch.odb flow/layout/eco_route.tcl $(ECO_COMMON)
	$(call eco_stamp,,laypnr -version)
$(ECO_LAYOUT)/eco_route.odb: $(ECO_LAYOUT)/eco_route.hash
	$(call eco_stage,eco_route,eco_route)
	@grep -E "^eco route" $(ECO_LAYOUT)/eco_route.log
	$(call eco_stage_report,eco_route)

# Release 1.1's routed timing ECO, in shift mode and then in functional mode, on the ECO's folder
$(ECO_LAYOUT)/9_eco_shift.hash: FORCE $(ECO_LAYOUT)/eco_route.odb flow/layout/eco.tcl $(ECO_COMMON)
	$(call eco_stamp,,laypnr -version)
$(ECO_LAYOUT)/9_eco_shift.odb: $(ECO_LAYOUT)/9_eco_shift.hash
	$(call eco_stage,eco,eco_shift,ECO_MODE=shift ECO_FROM=eco_route ECO_TO=9_eco_shift)
	@grep -E "^eco shift" $(ECO_LAYOUT)/eco_shift.log
	$(call eco_stage_report,9_eco_shift)

$(ECO_LAYOUT)/9_eco.hash: FORCE $(ECO_LAYOUT)/9_eco_shift.odb flow/layout/eco.tcl $(ECO_COMMON)
	$(call eco_stamp,,laypnr -version)
$(ECO_LAYOUT)/9_eco.odb: $(ECO_LAYOUT)/9_eco.hash
	$(call eco_stage,eco,eco_func,ECO_MODE=func ECO_FROM=9_eco_shift ECO_TO=9_eco)
	@grep -E "^eco func" $(ECO_LAYOUT)/eco_func.log
	$(call eco_stage_report,9_eco)

# Release 1.1's finishing stage: fill, extraction and the final database, DEF, netlist and parasitics
$(ECO_LAYOUT)/final.hash: FORCE $(ECO_LAYOUT)/9_eco.odb flow/layout/finish.tcl $(ECO_COMMON)
	$(call eco_stamp,,laypnr -version)
$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef &: $(ECO_LAYOUT)/final.hash
	$(call eco_stage,finish,finish)
	@grep -E "^final:" $(ECO_LAYOUT)/finish.log
	$(call eco_stage_report,final)

# GDS merge and picture of the routed ECO, with release 1.1's scripts
$(ECO_LAYOUT)/final.gds.hash: FORCE $(ECO_LAYOUT)/final.def flow/layout/stream_gds.py
	$(call eco_stamp,$(SLICE_LAYOUT)/final.gds $(SLICE_LAYOUT)/vrs_slice.lef,klayout -v)
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.gds.hash
	@echo "eco layout: GDS"
	@klayout -zz -r flow/layout/stream_gds.py -rd design=lualaba_vrs -rd layout_dir=$(ECO_LAYOUT) -rd slice_dir=$(SLICE_LAYOUT) \
	  > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
$(ECO_LAYOUT)/final.png.hash: FORCE $(ECO_LAYOUT)/final.def flow/layout/image.py
	$(call eco_stamp,$(SLICE_LAYOUT)/vrs_slice.lef,klayout -v)
$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.png.hash
	@echo "eco layout: picture"
	@klayout -zz -r flow/layout/image.py -rd design=lualaba_vrs -rd def_file=$(ECO_LAYOUT)/final.def -rd image_file=$@ \
	  -rd slice_dir=$(SLICE_LAYOUT) -rd title="lualaba_vrs release 1.2 ECO routed" \
	  > $(ECO_LAYOUT)/image_final.log 2>&1 || { tail -20 $(ECO_LAYOUT)/image_final.log; exit 1; }

# Abstract and timing models of the routed ECO, as release 1.1's layout-views writes them for its top
eco-layout-views: $(ECO_LAYOUT)/lualaba_vrs.lef $(foreach corner,$(CORNERS),$(ECO_LAYOUT)/lualaba_vrs_$(corner).lib)
$(ECO_LAYOUT)/lualaba_vrs.lef: $(ECO_LAYOUT)/final.odb flow/layout/abstract.tcl
	$(call eco_stage,abstract,abstract,DESIGN=lualaba_vrs)
$(ECO_LAYOUT)/lualaba_vrs_%.lib: $(ECO_LAYOUT)/final.odb flow/layout/timing_model.tcl
	$(call eco_stage,timing_model,timing_model_$*,DESIGN=lualaba_vrs CORNER=$*)

# Confirm the cone count with the equivalence checker. The patched netlist, with its new registers and gate taken
# out and their outputs tied, is compared with release 1.1's register by register: tied low (an offset of 0) every
# next state must equal release 1.1's, and tied high exactly the changed registers of the count must differ.
# $(1) cone report, $(2) folder
CONE_LIBERTY := '$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(abspath $(SLICE_LAYOUT))/vrs_slice_slow.lib'
define cone_check
	@rm -rf $(2) && mkdir -p $(2)/low/in $(2)/high/in
	@awk '$$2 == "new" {print $$1}' $(1) > $(2)/new.txt
	@awk '$$2 == "changed" {print $$1}' $(1) | sed 's/\$$.*//' | sort > $(2)/changed.txt
	@[ -s $(2)/new.txt ] && [ -s $(2)/changed.txt ] || { echo "eco cones: FAIL, $(1) lists no new or no changed register"; exit 1; }
	@for level in low high; do \
	  python3 flow/scripts/eco_tie_registers.py $$([ $$level = high ] && echo --high) $(ECO_TOP)/synth.v \
	    $(2)/$$level/in/tied.v $$(cat $(2)/new.txt) || exit 1; \
	  cp build/lualaba_vrs/synth.v $(2)/$$level/in/release.v; \
	  sed -e "s|@LIBERTY@|$(CONE_LIBERTY)|" tools/eco_cones_job.yaml.in > $(2)/$$level/job.yaml; \
	  status=0; (cd $$(realpath $(2)/$$level) && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	  grep -q "Verdict:" $(2)/$$level/run.log || { tail -5 $(2)/$$level/run.log; echo "eco cones: FAIL, no verdict with the offset tied $$level"; exit 1; }; \
	  echo "eco cones: offset tied $$level, exit $$status"; echo $$status > $(2)/$$level/status; \
	done
	@[ $$(cat $(2)/low/status) -eq 0 ] || { echo "eco cones: FAIL, with the offset at 0 the patched netlist differs from release 1.1"; exit 1; }
	@[ $$(cat $(2)/high/status) -eq 1 ] || { echo "eco cones: FAIL, with the offset tied high the check found no difference"; exit 1; }
	@grep -o "Found difference for PO: [^ ]*" $(2)/high/run.log | awk '{print $$5}' | sed 's/\$$.*//' | sort -u > $(2)/differing.txt
	@if diff $(2)/changed.txt $(2)/differing.txt > $(2)/count.diff; then \
	  echo "eco cones: the $$(wc -l < $(2)/differing.txt) registers that differ are exactly the changed ones of the count"; \
	else \
	  cat $(2)/count.diff; echo "eco cones: FAIL, the registers that differ are not the changed ones of the count"; exit 1; \
	fi
endef

eco-cones: $(ECO_TOP)/cones.rpt
	$(call cone_check,$(ECO_TOP)/cones.rpt,$(ECO_TOP)/cone_check)

# The confirmation must reject a count that misses one changed register
eco-cones-bad: $(ECO_TOP)/cones.rpt
	@grep -v "sine_reg\[15\]" $(ECO_TOP)/cones.rpt > $(ECO_TOP)/cones_bad.rpt
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-cones-check \
	  CONE_REPORT=$(ECO_TOP)/cones_bad.rpt CONE_CHECK_DIR=$(ECO_TOP)/cone_check_bad > $(ECO_TOP)/cone_check_bad.log 2>&1; then \
	  cat $(ECO_TOP)/cone_check_bad.log; echo "eco-cones-bad: FAIL, the check passed a count without sine_reg[15]"; exit 1; \
	fi
	@grep "eco cones" $(ECO_TOP)/cone_check_bad.log
	@echo "eco-cones-bad: the check rejected the count without sine_reg[15], as it must"
eco-cones-check:
	$(call cone_check,$(CONE_REPORT),$(CONE_CHECK_DIR))
.PHONY: eco-cones-bad eco-cones-check
