# lualaba-vrs build

include tools/tools.mk
-include tools/layout.mk
-include model/murphi/model.mk
-include tools/equiv.mk
-include tools/trace.mk
-include tools/checks.mk
-include tools/power.mk
-include tools/hold.mk

LEVELS := vrs_slice lualaba_vrs

.PHONY: synth synth-timing place bench signoff handoff

synth: synth-slice synth-top

# Time each synthesized netlist at the slow corner with ideal clocks
synth-timing: synth
	for level in $(LEVELS); do \
	  echo "timing $$level"; \
	  LEVEL=$$level OUT=build/$$level sta -no_init -exit flow/scripts/synth_timing.tcl > build/$$level/synth_timing.rpt || exit 1; \
	done

# Placement of both levels, from the layout include
place: layout

bench:
	signoff run signoff/lualaba_vrs.toml --only design,bench

# RTL of release 1.0, and a copy of the current RTL with the patches of tests/cases/release_bad
# The comparisons with the release take these as their inputs. Give RELEASE_REF to compare with another commit.
# Release 1.0 is named by its commit (tag v1.0), since a checkout made anew may come without its tags.
RELEASE_REF ?= 4111dacab7d85e1d19a79ca60a21a05a28b64a4c
RELEASE_DIR = build/release/$(RELEASE_REF)
RELEASE_BAD = build/release/bad
.PHONY: release-rtl release-bad-rtl

release-rtl:
	@git rev-parse -q --verify "$(RELEASE_REF)^{commit}" > /dev/null || \
	  { echo "release-rtl: FAIL, no tag or commit $(RELEASE_REF) in this repository to take the release RTL from"; exit 1; }
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	@git archive "$(RELEASE_REF)" rtl designs | tar -x -C $(RELEASE_DIR)
	@echo "release-rtl: RTL of $(RELEASE_REF) ($$(git rev-parse --short "$(RELEASE_REF)^{commit}")) in $(RELEASE_DIR)"

release-bad-rtl:
	@rm -rf $(RELEASE_BAD)/rtl $(RELEASE_BAD)/designs && mkdir -p $(RELEASE_BAD)
	@cp -r rtl designs $(RELEASE_BAD)/
	@for patch in tests/cases/release_bad/*.sed; do \
	  name=$$(basename $$patch .sed); \
	  sed -f $$patch rtl/$$name.sv > $(RELEASE_BAD)/rtl/$$name.sv; \
	  if cmp -s rtl/$$name.sv $(RELEASE_BAD)/rtl/$$name.sv; then echo "release-bad-rtl: $$patch changed nothing"; exit 1; fi; \
	  echo "release-bad-rtl: patched $$name.sv"; diff rtl/$$name.sv $(RELEASE_BAD)/rtl/$$name.sv || true; \
	done

# Release 1.3 folds release 1.2's patches into the sources: rtl/, the top's testbench and the top's reference model
# of release 1.3 must equal byte for byte what release 1.2's patches give on release 1.2's sources. Both releases
# are named by their commits (tags v1.2 and v1.3, release run of 1.3), since a checkout made anew may come without
# its tags, and later releases change the sources.
FOLD_REF ?= d14e97d8512fab2b26f6e72a2b5f5a292e6191ab
FOLD_AT ?= 60884a926713d82aef510bc3231622ee47fa7528
FOLD_DIR := build/fold
FOLD_FILES := rtl model tb
.PHONY: fold-check fold-check-bad

# $(1) folder to make the patched copy in, $(2) sed script applied to the copy after the patches, or nothing
define fold_copy
	@git rev-parse -q --verify "$(FOLD_REF)^{commit}" > /dev/null || \
	  { echo "fold-check: FAIL, no commit $(FOLD_REF) in this repository to take release 1.2's sources from"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@git archive "$(FOLD_REF)" $(FOLD_FILES) eco | tar -x -C $(1)
	@for patch in $(1)/eco/*.patch; do \
	  patch -p1 -d $(1) --fuzz=0 --batch --forward --no-backup-if-mismatch < $$patch > $(1)/patch.log 2>&1 || \
	    { cat $(1)/patch.log; echo "fold-check: FAIL, $$patch does not apply to release 1.2's sources"; exit 1; }; \
	done
	@rm -rf $(1)/eco
	$(if $(2),@sed -i -f $(2) $(1)/rtl/vrs_sweep.sv)
	@git rev-parse -q --verify "$(FOLD_AT)^{commit}" > /dev/null || \
	  { echo "fold-check: FAIL, no commit $(FOLD_AT) in this repository to take release 1.3's sources from"; exit 1; }
	@rm -rf $(FOLD_DIR)/release && mkdir -p $(FOLD_DIR)/release
	@git archive "$(FOLD_AT)" $(FOLD_FILES) | tar -x -C $(FOLD_DIR)/release
endef

fold-check:
	$(call fold_copy,$(FOLD_DIR)/patched)
	@diff -r $(FOLD_DIR)/patched/rtl $(FOLD_DIR)/release/rtl && diff -r $(FOLD_DIR)/patched/model $(FOLD_DIR)/release/model && \
	  diff -r $(FOLD_DIR)/patched/tb $(FOLD_DIR)/release/tb || \
	  { echo "fold-check: FAIL, release 1.3's sources differ from release 1.2's patched sources"; exit 1; }
	@echo "fold-check: PASS, $(FOLD_FILES) of release 1.3 ($(FOLD_AT)) equal release 1.2's patched sources ($(FOLD_REF)) byte for byte"

# The comparison must reject a patched copy with one changed line in the sweep tracker
fold-check-bad: tests/cases/fold_bad/vrs_sweep.sed
	$(call fold_copy,$(FOLD_DIR)/bad,tests/cases/fold_bad/vrs_sweep.sed)
	@if diff -r $(FOLD_DIR)/bad/rtl $(FOLD_DIR)/release/rtl > $(FOLD_DIR)/bad.log; then \
	  echo "fold-check-bad: FAIL, the comparison passed a changed copy"; exit 1; \
	elif grep -q "vrs_sweep.sv" $(FOLD_DIR)/bad.log || grep -q "^[<>]" $(FOLD_DIR)/bad.log; then \
	  head -5 $(FOLD_DIR)/bad.log; echo "fold-check-bad: the comparison rejected the changed copy, as it must"; \
	else \
	  cat $(FOLD_DIR)/bad.log; echo "fold-check-bad: FAIL, the comparison failed, but not on the changed line"; exit 1; \
	fi

# Sign off each level from its own layout, the slice first, then the project's own checks
signoff: layout layout-views
	signoff run signoff/vrs_slice.toml
	signoff run signoff/lualaba_vrs.toml
	$(MAKE) checks checks-bad equiv equiv-bad

# Hand-off views of both levels, built into build/handoff once the layouts exist
# The abstracts, timing models, parasitics and netlists with supplies come from the layout include. The GDS and the
# netlists are copies, made again only when their content differs, and the constraints are written from the flow's
# with the clock arrivals of the routed netlists. Every view must exist and hold data, and the list of views with
# their sizes and hashes goes into MANIFEST.
HANDOFF_COPIES := $(foreach level,$(LEVELS),$(VIEW_DIR)/$(level)/$(level).gds $(VIEW_DIR)/$(level)/$(level).v)
HANDOFF_SDC := $(foreach level,$(LEVELS),$(foreach part,common func shift,$(VIEW_DIR)/$(level)/$(level)_$(part).sdc))
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_SDC) $(LAYOUT_VIEWS) $(VIEW_DIR)/lualaba_vrs/gray_bus_report.txt

handoff: $(HANDOFF_VIEWS)
	@for view in $(sort $(HANDOFF_VIEWS)); do \
	  [ -s $$view ] || { echo "handoff: FAIL, $$view is missing or empty"; exit 1; }; \
	done
	@cd $(VIEW_DIR) && for view in $(sort $(patsubst $(VIEW_DIR)/%,%,$(HANDOFF_VIEWS))); do \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-16) $$view; \
	done > MANIFEST
	@cat $(VIEW_DIR)/MANIFEST
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(VIEW_DIR)"

# Copy a file of a routed layout into the hand-off when the two differ
define copy_view
	@mkdir -p $(@D)
	@[ -s $(1) ] || { echo "handoff: $(1) is missing or empty, so $@ cannot be made"; exit 1; }
	@cmp -s $(1) $@ || { cp $(1) $@ && echo "handoff: copied $(1)"; }
endef
$(filter %.gds,$(HANDOFF_COPIES)): $(VIEW_DIR)/%.gds: FORCE
	$(call copy_view,$(call view_layout_dir,$(notdir $*))/final.gds)
$(filter %.v,$(HANDOFF_COPIES)): $(VIEW_DIR)/%.v: FORCE
	$(call copy_view,$(call view_layout_dir,$(notdir $*))/final.v)

# Stand-alone constraints of a level, measured on its netlist and parasitics at every corner
# The top is measured through the slice models of the same mode and corner.
define handoff_sdc
$(VIEW_WORK)/$(1)_sdc.hash: FORCE scripts/handoff_sdc.py scripts/clock_arrival.tcl scripts/timer_sessions.py \
  $(wildcard flow/constraints/$(1)_*.sdc) /opt/signoff/sdc.tcl $(VIEW_DIR)/$(1)/$(1).v \
  $(foreach corner,$(CORNERS),$(VIEW_DIR)/$(1)/$(1)_$(corner).spef $(corner_libs_$(corner))) \
  $(if $(filter lualaba_vrs,$(1)),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),\
    $(VIEW_DIR)/vrs_slice/vrs_slice_$(mode)_$(corner).lib)))
	$$(call view_stamp,sta -version)
$(filter $(VIEW_DIR)/$(1)/%,$(HANDOFF_SDC)) &: $(VIEW_WORK)/$(1)_sdc.hash
	python3 scripts/handoff_sdc.py --levels $(1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc,$(level))))

# Gray pointer buses of the routed top at both corners
# A report that fails is kept in the work folder only, so that the hand-off stays incomplete until it passes.
GRAY_SCRIPTS := scripts/gray_bus_report.py scripts/gray_bus_timing.tcl scripts/corner_sessions.py \
  flow/layout/kit.tcl flow/layout/settings_lualaba_vrs.tcl $(wildcard flow/constraints/lualaba_vrs_*.sdc) \
  /opt/signoff/sdc.tcl rtl/vrs_pkg.sv rtl/vrs_elastic_buffer.sv rtl/lualaba_vrs.sv $(corner_libs_slow) $(corner_libs_fast)
GRAY_LAYOUT := $(addprefix $(HANDOFF_TOP_LAYOUT)/,final.def final.spef) \
  $(addprefix $(SLICE_LAYOUT)/,vrs_slice.lef vrs_slice_slow.lib vrs_slice_fast.lib)
$(VIEW_WORK)/gray_bus_report.hash: FORCE $(GRAY_SCRIPTS)
	$(call view_stamp,openroad -version,$(GRAY_LAYOUT))
$(VIEW_DIR)/lualaba_vrs/gray_bus_report.txt: $(VIEW_WORK)/gray_bus_report.hash
	@rm -f $@
	python3 scripts/gray_bus_report.py --layout-dir $(HANDOFF_TOP_LAYOUT) --out-dir $(VIEW_WORK)/gray
	@mkdir -p $(@D) && cp $(VIEW_WORK)/gray/gray_bus_report.txt $@

# Checks of the hand-off views as a user takes them, and each one's failure on a bad input
.PHONY: handoff-checks handoff-checks-bad check-abstract check-abstract-bad check-models check-models-bad \
  check-netlists check-netlists-bad check-release-pins check-release-pins-bad release-pins-summary
handoff-checks: check-abstract check-release-pins check-models check-netlists
handoff-checks-bad: check-abstract-bad check-release-pins-bad check-models-bad check-netlists-bad

# Pins, sides and layers of each abstract against the routed DEF of its level
check-abstract: $(foreach level,$(LEVELS),$(VIEW_DIR)/$(level)/$(level).lef)
	@status=0; for level in $(LEVELS); do \
	  python3 scripts/check_abstract.py --level $$level --lef $(VIEW_DIR)/$$level/$$level.lef \
	    --def $$([ $$level = lualaba_vrs ] && echo $(HANDOFF_TOP_LAYOUT) || echo build/$$level/layout)/final.def || status=1; \
	done; exit $$status

# The check must reject a slice abstract with a pin moved to the west edge, a pin on Metal4 and a pin left out
ABSTRACT_BAD := $(VIEW_WORK)/abstract_bad
check-abstract-bad: $(VIEW_DIR)/vrs_slice/vrs_slice.lef tests/cases/abstract_bad/make_bad_abstract.py
	@rm -rf $(ABSTRACT_BAD) && mkdir -p $(ABSTRACT_BAD)
	@python3 tests/cases/abstract_bad/make_bad_abstract.py $< $(ABSTRACT_BAD)/vrs_slice.lef
	@if python3 scripts/check_abstract.py --level vrs_slice --lef $(ABSTRACT_BAD)/vrs_slice.lef \
	  --def build/vrs_slice/layout/final.def > $(ABSTRACT_BAD)/check.log 2>&1; then \
	  cat $(ABSTRACT_BAD)/check.log; echo "check-abstract-bad: the check passed a bad abstract"; exit 1; \
	elif grep -q "pin ret_valid is on the west side" $(ABSTRACT_BAD)/check.log && \
	  grep -q "pin bc_valid is on Metal4" $(ABSTRACT_BAD)/check.log && \
	  grep -q "pin sts_ready of the DEF is missing" $(ABSTRACT_BAD)/check.log; then \
	  grep "FAIL\|side\|Metal4\|missing" $(ABSTRACT_BAD)/check.log; \
	  echo "check-abstract-bad: the check rejected the moved, relayered and missing pins, as it must"; \
	else \
	  cat $(ABSTRACT_BAD)/check.log; echo "check-abstract-bad: the check failed, but not on the three faults"; exit 1; \
	fi

# Outline, pin names, directions, layers, sides and places of the top's abstract against the released ones
# The slice's against release 1.2's abstract, summarized from a build of tag v1.2
RELEASE_PINS := tests/cases/release_pins/lualaba_vrs_1.0.txt
RELEASE_SLICE_PINS := tests/cases/release_pins/vrs_slice_1.2.txt
check-release-pins: $(VIEW_DIR)/lualaba_vrs/lualaba_vrs.lef $(VIEW_DIR)/vrs_slice/vrs_slice.lef $(RELEASE_PINS) $(RELEASE_SLICE_PINS)
	python3 scripts/release_pins.py check --lef $< --release $(RELEASE_PINS)
	python3 scripts/release_pins.py check --level vrs_slice --lef $(VIEW_DIR)/vrs_slice/vrs_slice.lef --release $(RELEASE_SLICE_PINS)

# The check must reject a top abstract with vox_valid moved to the west edge, stage_pos[0] renamed and stage_pos[1]
# moved 10 um along its edge
RELEASE_PINS_BAD := $(VIEW_WORK)/release_pins_bad
check-release-pins-bad: $(VIEW_DIR)/lualaba_vrs/lualaba_vrs.lef tests/cases/release_pins/make_bad_pins.py $(RELEASE_PINS)
	@rm -rf $(RELEASE_PINS_BAD) && mkdir -p $(RELEASE_PINS_BAD)
	@python3 tests/cases/release_pins/make_bad_pins.py $< $(RELEASE_PINS_BAD)/lualaba_vrs.lef
	@if python3 scripts/release_pins.py check --lef $(RELEASE_PINS_BAD)/lualaba_vrs.lef --release $(RELEASE_PINS) \
	  > $(RELEASE_PINS_BAD)/check.log 2>&1; then \
	  cat $(RELEASE_PINS_BAD)/check.log; echo "check-release-pins-bad: the check passed a bad abstract"; exit 1; \
	elif grep -q "pin vox_valid has sides west, released east" $(RELEASE_PINS_BAD)/check.log && \
	  grep -q "released pin stage_pos\[0\] is missing" $(RELEASE_PINS_BAD)/check.log && \
	  grep -q "pin stage_position\[0\] was not released" $(RELEASE_PINS_BAD)/check.log && \
	  grep -q "pin stage_pos\[1\] moved 10.000 um along its edge" $(RELEASE_PINS_BAD)/check.log; then \
	  grep "vox_valid\|stage_pos\|FAIL" $(RELEASE_PINS_BAD)/check.log; \
	  echo "check-release-pins-bad: the check rejected the moved, the renamed and the shifted pin, as it must"; \
	else \
	  cat $(RELEASE_PINS_BAD)/check.log; echo "check-release-pins-bad: the check failed, but not on the three pins"; exit 1; \
	fi
	@python3 tests/cases/release_pins/make_bad_slice_pins.py $(VIEW_DIR)/vrs_slice/vrs_slice.lef $(RELEASE_PINS_BAD)/vrs_slice.lef
	@if python3 scripts/release_pins.py check --level vrs_slice --lef $(RELEASE_PINS_BAD)/vrs_slice.lef \
	  --release $(RELEASE_SLICE_PINS) > $(RELEASE_PINS_BAD)/slice_check.log 2>&1; then \
	  cat $(RELEASE_PINS_BAD)/slice_check.log; echo "check-release-pins-bad: the check passed a bad slice abstract"; exit 1; \
	elif grep -q "pin ret_valid moved 10.000 um along its edge" $(RELEASE_PINS_BAD)/slice_check.log; then \
	  grep "ret_valid\|FAIL" $(RELEASE_PINS_BAD)/slice_check.log; \
	  echo "check-release-pins-bad: the check rejected the slice pin moved along its edge, as it must"; \
	else \
	  cat $(RELEASE_PINS_BAD)/slice_check.log; echo "check-release-pins-bad: the check failed, but not on the moved slice pin"; exit 1; \
	fi

# Summary of a released top abstract, written again only from the abstract of that release
release-pins-summary:
	@[ -n "$(RELEASE_LEF)" ] || { echo "release-pins-summary: give RELEASE_LEF, the released lualaba_vrs.lef"; exit 1; }
	python3 scripts/release_pins.py summary --lef $(RELEASE_LEF) --release $(RELEASE_PINS)

# Clock pins and arcs of every timing model against the constraints of its mode, and its corner's delays
check-models: $(filter %.lib %.v %.sdc,$(HANDOFF_VIEWS))
	@status=0; for level in $(LEVELS); do \
	  python3 scripts/check_models.py --level $$level --views-dir $(VIEW_DIR)/$$level || status=1; \
	done; exit $$status

# The check must reject slice models whose fast corner holds the slow delays and which lack the arcs of bc_valid
MODELS_BAD := $(VIEW_WORK)/models_bad
check-models-bad: $(filter $(VIEW_DIR)/vrs_slice/%,$(filter %.lib %.v %.sdc,$(HANDOFF_VIEWS))) \
  tests/cases/models_bad/make_bad_models.py
	@rm -rf $(MODELS_BAD) && mkdir -p $(MODELS_BAD)
	@python3 tests/cases/models_bad/make_bad_models.py $(VIEW_DIR)/vrs_slice $(MODELS_BAD)
	@if python3 scripts/check_models.py --level vrs_slice --views-dir $(VIEW_DIR)/vrs_slice --models-dir $(MODELS_BAD) \
	  --modes func --work-dir $(MODELS_BAD) > $(MODELS_BAD)/check.log 2>&1; then \
	  cat $(MODELS_BAD)/check.log; echo "check-models-bad: the check passed bad models"; exit 1; \
	elif grep -q "fast: no setup arc of bc_valid to core_clk" $(MODELS_BAD)/check.log && \
	  grep -q "fast ns, not falling" $(MODELS_BAD)/check.log; then \
	  grep -m 2 "bc_valid" $(MODELS_BAD)/check.log; grep -m 1 "not falling" $(MODELS_BAD)/check.log; \
	  echo "check-models-bad: the check rejected the slow delays in the fast model and the missing arcs, as it must"; \
	else \
	  cat $(MODELS_BAD)/check.log; echo "check-models-bad: the check failed, but not on the two faults"; exit 1; \
	fi

# Every netlist of both levels read back with the constraints of each mode, no endpoint unconstrained, and the port
# slacks of the routed netlists at every corner as with the flow's constraints
check-netlists: $(filter %.lib %.v %.sdc %.spef,$(HANDOFF_VIEWS))
	python3 scripts/check_netlists.py --views-dir $(VIEW_DIR)

# The check must reject the top's constraints without the output delays of the voxel stream, and the top's
# constraints whose virtual clocks have lost their latency
NETLISTS_BAD := $(VIEW_WORK)/netlists_bad
check-netlists-bad: $(filter %.lib %.v %.sdc %.spef,$(HANDOFF_VIEWS)) tests/cases/netlists_bad/make_unconstrained_sdc.py \
  tests/cases/netlists_bad/drop_clock_latency.py
	@rm -rf $(NETLISTS_BAD) && mkdir -p $(NETLISTS_BAD)/unconstrained $(NETLISTS_BAD)/latency
	@python3 tests/cases/netlists_bad/make_unconstrained_sdc.py $(VIEW_DIR)/lualaba_vrs $(NETLISTS_BAD)/unconstrained/constraints
	@if python3 scripts/check_netlists.py --views-dir $(VIEW_DIR) --constraints-dir $(NETLISTS_BAD)/unconstrained/constraints \
	  --levels lualaba_vrs --modes func --netlists plain --corners slow --work-dir $(NETLISTS_BAD)/unconstrained \
	  > $(NETLISTS_BAD)/unconstrained/check.log 2>&1; then \
	  cat $(NETLISTS_BAD)/unconstrained/check.log; echo "check-netlists-bad: the check passed unconstrained outputs"; exit 1; \
	elif grep -q "unconstrained endpoint vox_data\[63\]" $(NETLISTS_BAD)/unconstrained/check.log && \
	  grep -q "unconstrained endpoint vox_valid" $(NETLISTS_BAD)/unconstrained/check.log; then \
	  grep -m 3 "unconstrained\|FAIL" $(NETLISTS_BAD)/unconstrained/check.log; \
	  echo "check-netlists-bad: the check rejected the unconstrained voxel stream, as it must"; \
	else \
	  cat $(NETLISTS_BAD)/unconstrained/check.log; echo "check-netlists-bad: the check failed, but not on the voxel stream"; exit 1; \
	fi
	@python3 tests/cases/netlists_bad/drop_clock_latency.py $(VIEW_DIR)/lualaba_vrs $(NETLISTS_BAD)/latency/constraints
	@if python3 scripts/check_netlists.py --views-dir $(VIEW_DIR) --constraints-dir $(NETLISTS_BAD)/latency/constraints \
	  --levels lualaba_vrs --modes func --netlists plain --corners slow --work-dir $(NETLISTS_BAD)/latency \
	  > $(NETLISTS_BAD)/latency/check.log 2>&1; then \
	  cat $(NETLISTS_BAD)/latency/check.log; echo "check-netlists-bad: the check passed virtual clocks without latency"; exit 1; \
	elif grep -q "netlists lualaba_vrs func plain: pass" $(NETLISTS_BAD)/latency/check.log && \
	  grep -q "setup slack of .* with the hand-off SDC" $(NETLISTS_BAD)/latency/check.log && \
	  grep -q "hold slack of .* with the hand-off SDC" $(NETLISTS_BAD)/latency/check.log && \
	  grep -q "port slacks: FAIL" $(NETLISTS_BAD)/latency/check.log; then \
	  grep -m 2 "slack of .* with the hand-off SDC" $(NETLISTS_BAD)/latency/check.log; \
	  grep "largest\|port slacks: FAIL" $(NETLISTS_BAD)/latency/check.log; \
	  echo "check-netlists-bad: the check rejected the virtual clocks without latency, as it must"; \
	else \
	  cat $(NETLISTS_BAD)/latency/check.log; echo "check-netlists-bad: the check failed, but not on the port slacks"; exit 1; \
	fi

# Continuous integration: every step runs, and the last line counts them
.PHONY: ci ci-accounting
ci:
	bash scripts/ci.sh

# CI's step accounting, with make and signoff replaced by stand-ins: all steps counted when all pass, and a failed
# step and a step whose lane died counted as failed
ci-accounting: tests/cases/ci_accounting/run.sh scripts/ci.sh
	@bash $< pass
	@bash $< bad

# Project checks, and each one's failure on a bad input

.PHONY: checks checks-bad gray-report gray-report-bad clock-report clock-report-bad

checks: fourstate fourstate-netlist scan gray-report clock-report flat-timing
checks-bad: fourstate-bad fourstate-netlist-bad scan-bad scan-trace-bad gray-report-bad clock-report-bad flat-timing-bad flat-timing-parasitics-bad

# Gray pointer buses of the top at both corners, from its latest layout
gray-report:
	python3 scripts/gray_bus_report.py --out-dir build/checks/gray

# The report must reject a placed top whose lane 2 write pointer has one bit behind six buffers
GRAY_BAD := build/checks/gray_bad
gray-report-bad: build/lualaba_vrs/layout/6_place.def tests/cases/delayed_pin/delay_pin.tcl
	@mkdir -p $(GRAY_BAD)
	@DESIGN=lualaba_vrs SOURCE_DEF=$< BAD_DEF=$(GRAY_BAD)/late_bit.def SLICE_LAYOUT_DIR=build/vrs_slice/layout \
	  TARGET='g_lane[2].u_buffer.u_write_sync.stage1[3]' PIN=D BUFFER_COUNT=6 \
	  openroad -no_splash -threads 2 -exit tests/cases/delayed_pin/delay_pin.tcl > $(GRAY_BAD)/delay.log 2>&1 \
	  || { tail -5 $(GRAY_BAD)/delay.log; exit 1; }
	@grep "^delay:" $(GRAY_BAD)/delay.log
	@if python3 scripts/gray_bus_report.py --stage 6_place --def $(GRAY_BAD)/late_bit.def --out-dir $(GRAY_BAD); then \
	  echo "gray-report-bad: the report passed a late bit"; exit 1; \
	elif grep -q "^2  *rx to core .*FAIL$$" $(GRAY_BAD)/gray_bus_report.txt; then \
	  echo "gray-report-bad: the report rejected the late bit of lane 2, as it must"; \
	else \
	  echo "gray-report-bad: the report failed, but not on lane 2"; exit 1; \
	fi

# Clock insertion and skew of both levels, once each has its clock trees
clock-report:
	python3 scripts/clock_tree_report.py --out-dir build/checks/clock

# The report must reject a slice with one register's clock behind six buffers, and a slice without a tree
CLOCK_BAD := build/checks/clock_bad
clock-report-bad: build/vrs_slice/layout/7_cts.def tests/cases/delayed_pin/delay_pin.tcl
	@rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)/late_clock $(CLOCK_BAD)/no_tree
	@for view in vrs_slice.lef vrs_slice_slow.lib vrs_slice_fast.lib; do \
	  ln -s $(CURDIR)/build/vrs_slice/layout/$$view $(CLOCK_BAD)/late_clock/$$view; \
	  ln -s $(CURDIR)/build/vrs_slice/layout/$$view $(CLOCK_BAD)/no_tree/$$view; \
	done
	@ln -s $(CURDIR)/build/vrs_slice/layout/6_place.def $(CLOCK_BAD)/no_tree/6_place.def
	@DESIGN=vrs_slice SOURCE_DEF=$< BAD_DEF=$(CLOCK_BAD)/late_clock/7_cts.def SLICE_LAYOUT_DIR=build/vrs_slice/layout \
	  TARGET='in_valid$$' PIN=CLK BUFFER_COUNT=6 \
	  openroad -no_splash -threads 2 -exit tests/cases/delayed_pin/delay_pin.tcl > $(CLOCK_BAD)/delay.log 2>&1 \
	  || { tail -5 $(CLOCK_BAD)/delay.log; exit 1; }
	@grep "^delay:" $(CLOCK_BAD)/delay.log
	@if python3 scripts/clock_tree_report.py --slice-layout-dir $(CLOCK_BAD)/late_clock --out-dir $(CLOCK_BAD)/late_clock; then \
	  echo "clock-report-bad: the report passed a late register clock"; exit 1; \
	elif grep -q "^core_clk  *slice alone .*FAIL$$" $(CLOCK_BAD)/late_clock/clock_tree_report.txt; then \
	  echo "clock-report-bad: the report rejected the late register clock, as it must"; \
	else \
	  echo "clock-report-bad: the report failed, but not on the slice's skew"; exit 1; \
	fi
	@python3 scripts/clock_tree_report.py --slice-layout-dir $(CLOCK_BAD)/no_tree --out-dir $(CLOCK_BAD)/no_tree \
	  > $(CLOCK_BAD)/no_tree/report.log 2>&1; code=$$?; cat $(CLOCK_BAD)/no_tree/report.log; \
	if [ $$code = 0 ]; then \
	  echo "clock-report-bad: the report passed a slice without a tree"; exit 1; \
	elif grep -q "cannot run" $(CLOCK_BAD)/no_tree/report.log; then \
	  echo "clock-report-bad: the report refused a slice without a tree, as it must"; \
	else \
	  echo "clock-report-bad: the report failed on the slice without a tree for another reason"; exit 1; \
	fi

# Latest settling of scan_en at a flip-flop of the routed block at the slow corner, which neither mode times
.PHONY: scan-enable
scan-enable:
	@mkdir -p build/scan_enable
	@CORNER=slow TOP_LAYOUT_DIR=build/lualaba_vrs/layout SLICE_LAYOUT_DIR=build/vrs_slice/layout \
	  sta -no_init -threads 1 -exit scripts/scan_enable_arrival.tcl > build/scan_enable/slow.rpt 2>&1 \
	  || { tail -5 build/scan_enable/slow.rpt; echo "scan-enable: FAIL, the timer did not finish"; exit 1; }
	@grep "^scan enable: slow corner, settled" build/scan_enable/slow.rpt \
	  || { tail -5 build/scan_enable/slow.rpt; echo "scan-enable: FAIL, no figure in the report"; exit 1; }

# Setup and hold of the whole block with the slices flat in the top, every mode at both corners
.PHONY: flat-timing flat-timing-bad flat-timing-parasitics-bad
flat-timing:
	python3 scripts/flat_timing.py --out-dir build/flat

# The check must fail on the functional constraints with core_clk cut to 5 ns
FLAT_BAD := build/flat/bad
flat-timing-bad: tests/cases/flat_timing_bad/make_fast_clock_sdc.py
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@python3 $< flow/constraints $(FLAT_BAD)/constraints
	@if python3 scripts/flat_timing.py --constraints-dir $(FLAT_BAD)/constraints --modes func --corners slow --out-dir $(FLAT_BAD); then \
	  echo "flat-timing-bad: the check passed a 5 ns core clock"; exit 1; \
	elif grep -q "^func  *slow  *-[0-9.]* .*FAIL$$" $(FLAT_BAD)/flat_timing_report.txt; then \
	  echo "flat-timing-bad: the check rejected the 5 ns core clock on setup, as it must"; \
	else \
	  echo "flat-timing-bad: the check failed, but not on setup"; exit 1; \
	fi

# The check must fail on a top whose parasitics lack 200 nets with loads (0.15% of the flat block's 137,253 driver
# pins in release 1.3, against the limit of 0.1%): counting open outputs as unloaded must not hide a loaded net
FLAT_PARASITICS_BAD := build/flat/bad_parasitics
flat-timing-parasitics-bad: build/lualaba_vrs/layout/final.v build/lualaba_vrs/layout/lualaba_vrs_slow.spef \
  tests/cases/flat_timing_bad/drop_parasitics.py
	@rm -rf $(FLAT_PARASITICS_BAD) && mkdir -p $(FLAT_PARASITICS_BAD)/top
	@ln -s $(CURDIR)/build/lualaba_vrs/layout/final.v $(FLAT_PARASITICS_BAD)/top/final.v
	@python3 tests/cases/flat_timing_bad/drop_parasitics.py build/lualaba_vrs/layout/lualaba_vrs_slow.spef \
	  $(FLAT_PARASITICS_BAD)/top/lualaba_vrs_slow.spef --count 200
	@if python3 scripts/flat_timing.py --top-layout-dir $(FLAT_PARASITICS_BAD)/top --modes func --corners slow \
	  --out-dir $(FLAT_PARASITICS_BAD); then \
	  echo "flat-timing-parasitics-bad: the check passed a top without the parasitics of 200 loaded nets"; exit 1; \
	elif grep -q "cannot run, parasitics missing on 200 of [0-9]* driver pins" $(FLAT_PARASITICS_BAD)/func_slow.log; then \
	  grep "no parasitics at\|without full parasitics\|cannot run" $(FLAT_PARASITICS_BAD)/func_slow.log | head -4; \
	  echo "flat-timing-parasitics-bad: the check refused the top without those parasitics, as it must"; \
	else \
	  tail -5 $(FLAT_PARASITICS_BAD)/func_slow.log; \
	  echo "flat-timing-parasitics-bad: the check failed, but not on the missing parasitics"; exit 1; \
	fi

# Repair cells of each routed level by the class of the net each serves, the trees with the most of them, and the
# tie cells. Either level fails on a repair buffer behind a tie cell. The band widths are the top's, from the
# floorplan (README, RTL freeze). The slice has no bands, and its SRAMs stand as its hardened blocks.
# Give REPAIR_BUILD to read the layouts of another build folder, and REPAIR_DIR to write the reports elsewhere.
.PHONY: repair-cells repair-cells-bad
REPAIR_BUILD ?= build
REPAIR_DIR ?= build/checks/repair_cells
REPAIR_ARGS = --lef $(REPAIR_BUILD)/vrs_slice/layout/vrs_slice.lef --west 496.7 --north 191.3 --east 121.7 \
  --no-constant-buffers --no-diode-only-ties
REPAIR_SLICE_ARGS = --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  --no-constant-buffers --no-diode-only-ties

# Write each report before showing it, so that a failing report fails the target
repair-cells:
	@mkdir -p $(REPAIR_DIR)
	@echo "repair-cells: lualaba_vrs"
	@python3 scripts/repair_cells.py $(REPAIR_BUILD)/lualaba_vrs/layout/final.def $(REPAIR_ARGS) \
	  > $(REPAIR_DIR)/lualaba_vrs.txt 2>&1; code=$$?; cat $(REPAIR_DIR)/lualaba_vrs.txt; exit $$code
	@echo "repair-cells: vrs_slice"
	@python3 scripts/repair_cells.py $(REPAIR_BUILD)/vrs_slice/layout/final.def $(REPAIR_SLICE_ARGS) \
	  > $(REPAIR_DIR)/vrs_slice.txt 2>&1; code=$$?; cat $(REPAIR_DIR)/vrs_slice.txt; exit $$code

# The report must fail on a DEF in which a rebuffer cell's input is on no net, on a DEF with a rebuffer on a
# local tie net, which it must show in the class constant, and on a DEF with a stray tie cell that drives only an
# antenna diode
repair-cells-bad: tests/cases/repair_cells_bad/drop_input.py tests/cases/repair_cells_bad/buffer_tie.py \
  tests/cases/repair_cells_bad/diode_tie.py
	@mkdir -p $(REPAIR_DIR)
	@python3 tests/cases/repair_cells_bad/drop_input.py $(REPAIR_BUILD)/lualaba_vrs/layout/final.def $(REPAIR_DIR)/bad.def
	@if python3 scripts/repair_cells.py $(REPAIR_DIR)/bad.def $(REPAIR_ARGS) > $(REPAIR_DIR)/bad.log 2>&1; then \
	  cat $(REPAIR_DIR)/bad.log; echo "repair-cells-bad: the report passed a rebuffer cell without an input"; exit 1; \
	elif grep -q "^repair cells: FAIL, repair cell rebuffer[0-9]* has no net on its input A" $(REPAIR_DIR)/bad.log; then \
	  grep "FAIL" $(REPAIR_DIR)/bad.log; \
	  echo "repair-cells-bad: the report rejected the rebuffer cell without an input, as it must"; \
	else \
	  cat $(REPAIR_DIR)/bad.log; echo "repair-cells-bad: the report failed, but not on the lost input"; exit 1; \
	fi
	@python3 tests/cases/repair_cells_bad/buffer_tie.py $(REPAIR_BUILD)/lualaba_vrs/layout/final.def $(REPAIR_DIR)/tie_buffer.def
	@if python3 scripts/repair_cells.py $(REPAIR_DIR)/tie_buffer.def $(REPAIR_ARGS) > $(REPAIR_DIR)/tie_buffer.log 2>&1; then \
	  cat $(REPAIR_DIR)/tie_buffer.log; echo "repair-cells-bad: the report passed a rebuffer on a tie net"; exit 1; \
	elif grep -q "^constant  *1  *0  *0  *0  *0 " $(REPAIR_DIR)/tie_buffer.log && \
	  grep -q "^repair cells: FAIL, repair buffers on constant nets: 1, the first rebuffer[0-9]*$$" $(REPAIR_DIR)/tie_buffer.log; then \
	  grep "^constant\|FAIL" $(REPAIR_DIR)/tie_buffer.log; \
	  echo "repair-cells-bad: the report put the rebuffer on the tie net in the class constant and failed, as it must"; \
	else \
	  cat $(REPAIR_DIR)/tie_buffer.log; echo "repair-cells-bad: the report failed, but not on the rebuffer on the tie net"; exit 1; \
	fi
	@python3 tests/cases/repair_cells_bad/diode_tie.py $(REPAIR_BUILD)/lualaba_vrs/layout/final.def $(REPAIR_DIR)/diode_tie.def
	@if python3 scripts/repair_cells.py $(REPAIR_DIR)/diode_tie.def $(REPAIR_ARGS) > $(REPAIR_DIR)/diode_tie.log 2>&1; then \
	  cat $(REPAIR_DIR)/diode_tie.log; echo "repair-cells-bad: the report passed a tie cell that drives only a diode"; exit 1; \
	elif grep -q "^Tie cells that drive only antenna diodes: 1 (tie_stray_bad)$$" $(REPAIR_DIR)/diode_tie.log && \
	  grep -q "^repair cells: FAIL, tie cells that drive only antenna diodes: 1, the first tie_stray_bad$$" $(REPAIR_DIR)/diode_tie.log; then \
	  grep "only antenna diodes" $(REPAIR_DIR)/diode_tie.log; \
	  echo "repair-cells-bad: the report counted the stray tie cell and failed, as it must"; \
	else \
	  cat $(REPAIR_DIR)/diode_tie.log; echo "repair-cells-bad: the report failed, but not on the stray tie cell"; exit 1; \
	fi

# Map of the spare groups of both routed levels, checked as it is written. doc/spare_map.rst is generated here and
# committed with the script. Give SPARE_BUILD to read the layouts of another build folder.
.PHONY: spare-map spare-map-bad
SPARE_BUILD ?= build
SPARE_DIR ?= build/checks/spare_map
SPARE_DOC ?= doc/spare_map.rst
SPARE_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARE_BAD_GROUP := spare_north_1_0

spare-map:
	python3 scripts/spare_map.py $(SPARE_BUILD)/lualaba_vrs/layout/final.def $(SPARE_BUILD)/vrs_slice/layout/final.def \
	  --cell-lef $(SPARE_CELL_LEF) --out $(SPARE_DOC)

# The map must fail on a top whose group $(SPARE_BAD_GROUP) lacks a NAND
spare-map-bad: tests/cases/spare_map_bad/drop_spare.py
	@mkdir -p $(SPARE_DIR)
	@python3 $< $(SPARE_BUILD)/lualaba_vrs/layout/final.def $(SPARE_DIR)/bad.def $(SPARE_BAD_GROUP)_nand2_1
	@if python3 scripts/spare_map.py $(SPARE_DIR)/bad.def $(SPARE_BUILD)/vrs_slice/layout/final.def \
	  --cell-lef $(SPARE_CELL_LEF) --out $(SPARE_DIR)/spare_map.rst > $(SPARE_DIR)/bad.log 2>&1; then \
	  cat $(SPARE_DIR)/bad.log; echo "spare-map-bad: the map passed a group without its NAND"; exit 1; \
	elif grep -q "^spare map: FAIL, lualaba_vrs group $(SPARE_BAD_GROUP) is incomplete, it lacks $(SPARE_BAD_GROUP)_nand2_1$$" \
	  $(SPARE_DIR)/bad.log; then \
	  grep "FAIL" $(SPARE_DIR)/bad.log; \
	  echo "spare-map-bad: the map rejected the group without its NAND, as it must"; \
	else \
	  cat $(SPARE_DIR)/bad.log; echo "spare-map-bad: the map failed, but not on the incomplete group"; exit 1; \
	fi

# Power of the top by unit and kind, and the trial power of a netlist before placement

.PHONY: power-breakdown power-breakdown-bad power-trial power-calibration clock-gates clock-gates-bad

POWER_DIR ?= build/power
POWER_NETLIST ?= build/lualaba_vrs/synth.v
SIGNOFF_TOP := build/signoff/lualaba_vrs
POWER_SLICE_VIEW := build/vrs_slice/layout/vrs_slice_typ.lib
POWER_CALIBRATION := flow/power/calibration.json
POWER_STA = LEVEL=lualaba_vrs MACRO_LIBS=$(POWER_SLICE_VIEW) sta -no_init -threads 4 -exit

# Break the top's sign-off power report down, and hold its totals to the report's own figures
power-breakdown:
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_TOP)/power/instances.tsv --report $(SIGNOFF_TOP)/report.json \
	  --netlist build/lualaba_vrs/layout/final.v --out-dir $(POWER_DIR)/breakdown

# The check must reject a power report whose normalizer cells lost their power
POWER_BAD := $(POWER_DIR)/breakdown_bad
power-breakdown-bad: tests/cases/power_breakdown_bad/zero_unit.py
	@mkdir -p $(POWER_BAD)
	@python3 $< $(SIGNOFF_TOP)/power/instances.tsv u_normalizer $(POWER_BAD)/instances.tsv
	@if python3 scripts/power_breakdown.py --instances $(POWER_BAD)/instances.tsv --report $(SIGNOFF_TOP)/report.json \
	  --netlist build/lualaba_vrs/layout/final.v --out-dir $(POWER_BAD) > $(POWER_BAD)/check.log 2>&1; then \
	  cat $(POWER_BAD)/check.log; echo "power-breakdown-bad: the check passed a report without the normalizer"; exit 1; \
	elif grep -q "sequential_power_mw .*FAIL$$" $(POWER_BAD)/check.log && grep -q "^power breakdown: FAIL" $(POWER_BAD)/check.log; then \
	  grep "FAIL" $(POWER_BAD)/check.log; \
	  echo "power-breakdown-bad: the check rejected the report without the normalizer, as it must"; \
	else \
	  cat $(POWER_BAD)/check.log; echo "power-breakdown-bad: the check failed, but not on the sequential power"; exit 1; \
	fi

# Power of a netlist at the typical corner with ideal clocks, its flip-flops swapped for their scan twins as the
# layout will swap them, and the activity of its own simulation
# $(1) work folder, $(2) netlist, $(3) clock slew, $(4) slew of the widest data nets
define trial_sta
	@mkdir -p $(1)
	python3 scripts/scan_twins.py $(2) $(1)/scan_twins.v --macro-liberty $(POWER_SLICE_VIEW)
	python3 scripts/saif_activity.py --saif $(POWER_DIR)/netlist/workload.saif --netlist $(1)/scan_twins.v \
	  --macro-liberty $(POWER_SLICE_VIEW) --output $(1)/activity.tsv
	@echo "trial power: power of $(2)"
	@CLOCK_SLEW=$(3) WIDE_SLEW=$(4) OUT_DIR=$(1) NETLIST=$(1)/scan_twins.v ACTIVITY=$(1)/activity.tsv \
	  $(POWER_STA) flow/scripts/trial_power.tcl > $(1)/sta.log 2>&1 || { tail -20 $(1)/sta.log; exit 1; }
	@grep "^trial power:" $(1)/sta.log
endef

# Trial power of a netlist before placement, from its own simulation in the workload run
power-trial: $(POWER_DIR)/netlist/workload.saif
	$(call trial_sta,$(POWER_DIR)/trial,$(POWER_NETLIST),$$(jq .clock_slew_ns $(POWER_CALIBRATION)),$$(jq .wide_slew_ns $(POWER_CALIBRATION)))
	python3 scripts/trial_power.py --instances $(POWER_DIR)/trial/instances.tsv --netlist $(POWER_DIR)/trial/scan_twins.v \
	  --saif $< --calibration $(POWER_CALIBRATION) --label $(POWER_NETLIST) --out-dir $(POWER_DIR)/trial

# Calibrate the trial on a signed-off design: its routed slews, its tree per clock sink and its totals
# Run it on release 1.0, with that release's synthesized and routed netlists and sign-off reports in build/.
POWER_CAL_DIR := $(POWER_DIR)/calibration
power-calibration: $(POWER_DIR)/netlist/workload.saif
	@mkdir -p $(POWER_CAL_DIR)
	@echo "trial power: slews of the routed top"
	@NETLIST=build/lualaba_vrs/layout/final.v SPEF=build/lualaba_vrs/layout/lualaba_vrs_typ.spef \
	  $(POWER_STA) flow/scripts/routed_slews.tcl > $(POWER_CAL_DIR)/slews.log 2>&1 || { tail -20 $(POWER_CAL_DIR)/slews.log; exit 1; }
	@grep "^slews:" $(POWER_CAL_DIR)/slews.log
	$(call trial_sta,$(POWER_CAL_DIR),$(POWER_NETLIST),$$(sed -n 's/^slews: clock \([0-9.]*\) .*/\1/p' $(POWER_CAL_DIR)/slews.log),$$(sed -n 's/^slews: .* data \([0-9.]*\) .*/\1/p' $(POWER_CAL_DIR)/slews.log))
	python3 scripts/trial_power.py --calibrate --instances $(POWER_CAL_DIR)/instances.tsv \
	  --netlist $(POWER_CAL_DIR)/scan_twins.v --saif $< --compare $(SIGNOFF_TOP)/report.json \
	  --signoff-instances $(SIGNOFF_TOP)/power/instances.tsv --routed-netlist build/lualaba_vrs/layout/final.v \
	  --slews $(POWER_CAL_DIR)/slews.log --calibration $(POWER_CALIBRATION) --label $(POWER_NETLIST) \
	  --out-dir $(POWER_CAL_DIR)

# Enable duty and flip-flops of every clock gate, from the RTL run and the synthesized netlist
clock-gates: $(POWER_DIR)/rtl/workload.saif
	python3 scripts/clock_gate_duty.py --saif $< --netlist $(POWER_NETLIST) --output $(POWER_DIR)/clock_gates.tsv

# The report must reject a netlist that lost one clock gate of the run
CLOCK_GATES_BAD := $(POWER_DIR)/clock_gates_bad
clock-gates-bad: $(POWER_DIR)/rtl/workload.saif tests/cases/clock_gates_bad/rename_gate.py
	@mkdir -p $(CLOCK_GATES_BAD)
	@python3 tests/cases/clock_gates_bad/rename_gate.py $(POWER_NETLIST) $(CLOCK_GATES_BAD)/netlist.v
	@if python3 scripts/clock_gate_duty.py --saif $< --netlist $(CLOCK_GATES_BAD)/netlist.v \
	  --output $(CLOCK_GATES_BAD)/clock_gates.tsv > $(CLOCK_GATES_BAD)/check.log 2>&1; then \
	  cat $(CLOCK_GATES_BAD)/check.log; echo "clock-gates-bad: the report passed a netlist without a gate of the run"; exit 1; \
	elif grep -q "^clock gates: FAIL, 1 gates of the run are not in the netlist" $(CLOCK_GATES_BAD)/check.log; then \
	  grep "FAIL" $(CLOCK_GATES_BAD)/check.log; \
	  echo "clock-gates-bad: the report rejected the netlist without the gate, as it must"; \
	else \
	  cat $(CLOCK_GATES_BAD)/check.log; echo "clock-gates-bad: the report failed, but not on the lost gate"; exit 1; \
	fi
