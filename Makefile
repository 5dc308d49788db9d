# lualaba-vrs build

include tools/tools.mk
-include tools/layout.mk
-include model/murphi/model.mk
-include tools/equiv.mk
-include tools/checks.mk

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

# Sign off each level from its own layout, the slice first, then the project's own checks
signoff: layout layout-views
	signoff run signoff/vrs_slice.toml
	signoff run signoff/lualaba_vrs.toml
	$(MAKE) checks checks-bad equiv equiv-bad

# Collect the views that chip integration takes: GDS, abstracts, timing models, netlists, parasitics and constraints
HANDOFF := build/handoff
handoff: layout layout-views
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  echo "collecting $$level"; \
	  cp build/$$level/layout/final.gds $(HANDOFF)/$$level.gds && \
	  cp build/$$level/layout/$$level.lef build/$$level/layout/$${level}_*.lib $(HANDOFF)/ && \
	  cp build/$$level/layout/final.v $(HANDOFF)/$$level.v && \
	  cp build/$$level/layout/final.spef $(HANDOFF)/$$level.spef && \
	  cp flow/constraints/$${level}_*.sdc $(HANDOFF)/ || exit 1; \
	done

# Continuous integration: every step runs, and the last line counts them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Project checks, and each one's failure on a bad input

.PHONY: checks checks-bad gray-report gray-report-bad clock-report clock-report-bad

checks: fourstate scan gray-report clock-report flat-timing
checks-bad: fourstate-bad scan-bad gray-report-bad clock-report-bad flat-timing-bad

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

# Setup and hold of the whole block with the slices flat in the top, every mode at both corners
.PHONY: flat-timing flat-timing-bad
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
