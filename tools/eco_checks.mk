# Release 1.2 project checks

# The ECO's routed top, and the folder that holds its extracted views and every check's output
# Give ECO_LAYOUT another routed top, such as release 1.1's, to try the checks before the ECO is routed.
ECO_LAYOUT ?= build/eco/lualaba_vrs/layout
ECO_NETLIST ?= $(ECO_LAYOUT)/final.v
ECO_CHECKS ?= build/eco/checks
ECO_VIEWS := $(ECO_CHECKS)/lualaba_vrs/layout
ECO_GATE := u_sweep.u_offset_gate
ECO_THREADS := 3
RELEASED_TOP := build/lualaba_vrs/layout

.PHONY: checks-eco checks-eco-bad eco-views eco-flat-timing eco-clock-report eco-gray-report eco-layout-check \
  eco-abstract eco-abstract-bad eco-scan eco-scan-bad eco-fourstate eco-fourstate-netlist eco-fourstate-bad \
  eco-clock-report-bad

checks-eco: eco-flat-timing eco-clock-report eco-gray-report eco-layout-check eco-abstract eco-scan eco-fourstate \
  eco-fourstate-netlist
checks-eco-bad: eco-abstract-bad eco-scan-bad eco-clock-report-bad eco-fourstate-bad

# Stamp the routed top by size and date of its database and netlist
# The layout files are no prerequisites, since make would try to route them again.
$(ECO_VIEWS)/source.stamp: FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_NETLIST); do \
	  [ -s $$file ] || { echo "eco checks: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	@stamp=$$(stat -L -c '%n %s %Y' $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_NETLIST)); \
	if [ "$$stamp" != "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "$$stamp" > $@; \
	  for link in final.odb:$(ECO_LAYOUT)/final.odb final.def:$(ECO_LAYOUT)/final.def final.v:$(ECO_NETLIST); do \
	    ln -sfn $$(realpath -s --relative-to=$(@D) $${link#*:}) $(@D)/$${link%%:*}; \
	  done; \
	  echo "eco checks: views of $(ECO_LAYOUT) will be made again"; \
	fi

# Environment of a view session on the ECO's routed top, which reads the database through the links
eco_view_env = DESIGN=lualaba_vrs LAYOUT_DIR=$(ECO_VIEWS) SDC_FILE=flow/constraints/lualaba_vrs_func.sdc \
  SLICE_LAYOUT_DIR=$(SLICE_LAYOUT) LAYOUT_TOOL_HOOK=tools/layout_hook.tcl

# Extract the top at each corner as release 1.1's views do, a session a corner
$(ECO_VIEWS)/lualaba_vrs_%.spef: $(ECO_VIEWS)/source.stamp flow/layout/timing_model.tcl
	@echo "eco checks: parasitics at $*"
	@$(eco_view_env) CORNER=$* laypnr -threads $(ECO_THREADS) -no_splash -exit flow/layout/timing_model.tcl \
	  > $(ECO_VIEWS)/timing_model_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/timing_model_$*.log; exit 1; }
	@grep "^parasitics" $(ECO_VIEWS)/timing_model_$*.log

# Write the top's abstract
$(ECO_VIEWS)/lualaba_vrs.lef: $(ECO_VIEWS)/source.stamp flow/layout/abstract.tcl
	@echo "eco checks: abstract"
	@$(eco_view_env) laypnr -threads $(ECO_THREADS) -no_splash -exit flow/layout/abstract.tcl \
	  > $(ECO_VIEWS)/abstract.log 2>&1 || { tail -20 $(ECO_VIEWS)/abstract.log; exit 1; }

ECO_SPEF := $(foreach corner,slow typ fast,$(ECO_VIEWS)/lualaba_vrs_$(corner).spef)
eco-views: $(ECO_SPEF) $(ECO_VIEWS)/lualaba_vrs.lef

# Flat timing of the block in both modes at both corners, with the gating checks
eco-flat-timing: $(ECO_SPEF)
	python3 scripts/flat_timing.py --top-layout-dir $(ECO_VIEWS) --jobs 2 --out-dir $(ECO_CHECKS)/flat

# Clock trees of the block, with the new gate's leaves, lead and slew
# The new gate's lead is held to the latest lead of release 1.1's gates, 0.656 ns at slow, since the plan asks only
# about 0.3 ns and no released gate meets that.
eco-clock-report: $(ECO_SPEF)
	python3 scripts/clock_tree_report.py --top-layout-dir $(ECO_VIEWS) --gate $(ECO_GATE) --gate-lead-limit 0.656 \
	  --out-dir $(ECO_CHECKS)/clock

# The report must reject the ECO's top with one register of the new gate behind six buffers
ECO_CLOCK_BAD := $(ECO_CHECKS)/clock_bad
eco-clock-report-bad: $(ECO_VIEWS)/source.stamp tests/cases/delayed_pin/delay_pin.tcl
	@rm -rf $(ECO_CLOCK_BAD) && mkdir -p $(ECO_CLOCK_BAD)/lualaba_vrs/layout
	@DESIGN=lualaba_vrs SOURCE_DEF=$(ECO_VIEWS)/final.def BAD_DEF=$(ECO_CLOCK_BAD)/lualaba_vrs/layout/7_cts.def \
	  SLICE_LAYOUT_DIR=$(SLICE_LAYOUT) TARGET='u_sweep.phase_offset[4]' PIN=CLK BUFFER_COUNT=6 \
	  openroad -no_splash -threads 2 -exit tests/cases/delayed_pin/delay_pin.tcl > $(ECO_CLOCK_BAD)/delay.log 2>&1 \
	  || { tail -5 $(ECO_CLOCK_BAD)/delay.log; exit 1; }
	@grep "^delay:" $(ECO_CLOCK_BAD)/delay.log
	@python3 scripts/clock_tree_report.py --top-layout-dir $(ECO_CLOCK_BAD)/lualaba_vrs/layout --gate $(ECO_GATE) \
	  --gate-lead-limit 0.656 --slew-corner slow --out-dir $(ECO_CLOCK_BAD) > $(ECO_CLOCK_BAD)/report.log 2>&1; \
	code=$$?; \
	if [ $$code = 0 ]; then \
	  cat $(ECO_CLOCK_BAD)/report.log; echo "eco-clock-report-bad: the report passed a late register of the new gate"; exit 1; \
	elif grep -q "^Problem: clock gate $(ECO_GATE).* at slow: .*lead" $(ECO_CLOCK_BAD)/report.log; then \
	  grep "^Problem: clock gate $(ECO_GATE)" $(ECO_CLOCK_BAD)/report.log; \
	  echo "eco-clock-report-bad: the report rejected the new gate's late register, as it must"; \
	else \
	  cat $(ECO_CLOCK_BAD)/report.log; echo "eco-clock-report-bad: the report failed, but not on the new gate's lead"; exit 1; \
	fi

# Gray pointer buses at both corners
eco-gray-report: $(ECO_SPEF)
	python3 scripts/gray_bus_report.py --layout-dir $(ECO_VIEWS) --out-dir $(ECO_CHECKS)/gray

# Floorplan and scan targets of the routed top, the spliced chain among the eight
eco-layout-check: $(ECO_VIEWS)/source.stamp
	@mkdir -p $(ECO_CHECKS)/layout_check
	@$(eco_view_env) CHECK_DEF=$(ECO_VIEWS)/final.def openroad -no_splash -threads $(ECO_THREADS) -exit \
	  flow/check_floorplan.tcl > $(ECO_CHECKS)/layout_check/check.log 2>&1; code=$$?; \
	grep "^PASS\|^FAIL\|^info\|^check" $(ECO_CHECKS)/layout_check/check.log; \
	[ $$code = 0 ] || { tail -3 $(ECO_CHECKS)/layout_check/check.log; echo "eco-layout-check: FAIL, exit code $$code"; exit 1; }

# Outline and every pin of the ECO's abstract against release 1.1's, and against its own routed top
# Release 1.1's abstract is read where its layout views left it. It is no prerequisite, because make would then route
# release 1.1 again whenever a date in its flow is newer.
ECO_ABSTRACT := $(ECO_CHECKS)/abstract
eco-abstract: $(ECO_VIEWS)/lualaba_vrs.lef
	@[ -s $(RELEASED_TOP)/lualaba_vrs.lef ] || { echo "eco-abstract: FAIL, no $(RELEASED_TOP)/lualaba_vrs.lef"; exit 1; }
	@mkdir -p $(ECO_ABSTRACT)
	python3 scripts/release_pins.py summary --lef $(RELEASED_TOP)/lualaba_vrs.lef --release $(ECO_ABSTRACT)/lualaba_vrs_1.1.txt \
	  --release-name "release 1.1"
	python3 scripts/release_pins.py check --lef $< --release $(ECO_ABSTRACT)/lualaba_vrs_1.1.txt
	python3 scripts/check_abstract.py --level lualaba_vrs --lef $< --def $(ECO_VIEWS)/final.def

# The check must reject the ECO's abstract with vox_valid moved to the west edge, stage_pos[0] renamed and
# stage_pos[1] moved 10 um along its edge
eco-abstract-bad: $(ECO_VIEWS)/lualaba_vrs.lef tests/cases/release_pins/make_bad_pins.py eco-abstract
	@python3 tests/cases/release_pins/make_bad_pins.py $< $(ECO_ABSTRACT)/bad/lualaba_vrs.lef
	@if python3 scripts/release_pins.py check --lef $(ECO_ABSTRACT)/bad/lualaba_vrs.lef \
	  --release $(ECO_ABSTRACT)/lualaba_vrs_1.1.txt > $(ECO_ABSTRACT)/bad/check.log 2>&1; then \
	  cat $(ECO_ABSTRACT)/bad/check.log; echo "eco-abstract-bad: the check passed a bad abstract"; exit 1; \
	elif grep -q "pin vox_valid has sides west, released east" $(ECO_ABSTRACT)/bad/check.log && \
	  grep -q "released pin stage_pos\[0\] is missing" $(ECO_ABSTRACT)/bad/check.log && \
	  grep -q "pin stage_position\[0\] was not released" $(ECO_ABSTRACT)/bad/check.log && \
	  grep -q "pin stage_pos\[1\] moved 10.000 um along its edge" $(ECO_ABSTRACT)/bad/check.log; then \
	  grep "vox_valid\|stage_pos\|FAIL" $(ECO_ABSTRACT)/bad/check.log; \
	  echo "eco-abstract-bad: the check rejected the moved, the renamed and the shifted pin, as it must"; \
	else \
	  cat $(ECO_ABSTRACT)/bad/check.log; echo "eco-abstract-bad: the check failed, but not on the three pins"; exit 1; \
	fi

# Scan shift through every chain of the ECO's top with release 1.1's slices
ECO_SCAN := $(ECO_CHECKS)/scan
$(ECO_SCAN)/vrs_slice/netlist.v: FORCE
	@mkdir -p $(@D)
	@[ -s $(SLICE_LAYOUT)/final.v ] || { echo "scan: FAIL, no $(SLICE_LAYOUT)/final.v"; exit 1; }
	@cmp -s $(SLICE_LAYOUT)/final.v $@ || cp $(SLICE_LAYOUT)/final.v $@
$(ECO_SCAN)/lualaba_vrs/netlist.v: $(ECO_VIEWS)/source.stamp
	@mkdir -p $(@D)
	@cp $(ECO_VIEWS)/final.v $@ && echo "scan: netlist of the top from $(ECO_NETLIST)"
$(ECO_SCAN)/vrs_slice/chains.json: $(ECO_SCAN)/vrs_slice/netlist.v scripts/scan_chains.py
	@python3 scripts/scan_chains.py $< --top vrs_slice --liberty $(CELL_LIB) --liberty $(SRAM_LIB) \
	  --output $@ --header $(@D)/chains.svh
$(ECO_SCAN)/lualaba_vrs/chains.json: $(ECO_SCAN)/lualaba_vrs/netlist.v $(ECO_SCAN)/vrs_slice/chains.json scripts/scan_chains.py
	@python3 scripts/scan_chains.py $< --top lualaba_vrs --liberty $(CELL_LIB) \
	  --liberty $(SLICE_LAYOUT)/vrs_slice_slow.lib --block vrs_slice --block-chains $(ECO_SCAN)/vrs_slice/chains.json \
	  --output $@ --header $(@D)/chains.svh

# The new flip-flops must lie on one chain, next to each other
ECO_SPLICED := u_sweep.phase_offset
eco_spliced_chains = jq -r '.chains[] | select(any(.elements[]; contains("$(ECO_SPLICED)"))) | .chain' $(1)

eco-scan: $(SCAN_DIR)/cells.v $(ECO_SCAN)/lualaba_vrs/chains.json
	@chains=$$($(call eco_spliced_chains,$(ECO_SCAN)/lualaba_vrs/chains.json)); \
	places=$$(jq -r '.chains[] | .elements | to_entries[] | select(.value | contains("$(ECO_SPLICED)")) | .key' \
	  $(ECO_SCAN)/lualaba_vrs/chains.json); \
	count=$$(echo $$places | wc -w); span=$$(( $$(echo "$$places" | tail -1) - $$(echo "$$places" | head -1) + 1 )); \
	echo "scan: $$count registers of $(ECO_SPLICED) on chain(s) $$(echo $$chains), places $$(echo "$$places" | head -1) to $$(echo "$$places" | tail -1)"; \
	if [ "$$count" != 10 ] || [ "$$(echo $$chains | wc -w)" != 1 ] || [ "$$span" != 10 ]; then \
	  echo "scan lualaba_vrs: FAIL, the ten new flip-flops are not in one run on one chain"; exit 1; \
	fi
	$(call run_scan,$(ECO_SCAN)/lualaba_vrs/sim,$(ECO_SCAN)/vrs_slice/netlist.v $(ECO_SCAN)/lualaba_vrs/netlist.v,$(ECO_SCAN)/lualaba_vrs,-DTOP_LEVEL)
	$(call scan_verdict,$(ECO_SCAN)/lualaba_vrs/sim,$(ECO_SCAN)/lualaba_vrs/chains.json,lualaba_vrs)

# The check must reject the ECO's top with the scan inputs of two new flip-flops swapped on the spliced chain
ECO_SCAN_BAD := $(ECO_CHECKS)/scan_bad
eco-scan-bad: $(SCAN_DIR)/cells.v $(ECO_SCAN)/lualaba_vrs/chains.json tests/cases/scan_swap/swap_scan_inputs.py
	@mkdir -p $(ECO_SCAN_BAD)
	@chain=$$($(call eco_spliced_chains,$(ECO_SCAN)/lualaba_vrs/chains.json) | head -1); \
	positions=$$(jq -r ".chains[$$chain].elements | to_entries[] | select(.value | contains(\"$(ECO_SPLICED)\")) | .key" \
	  $(ECO_SCAN)/lualaba_vrs/chains.json | sed -n '2p;8p'); \
	[ -n "$$chain" ] && [ $$(echo $$positions | wc -w) = 2 ] || { echo "eco-scan-bad: no spliced chain to break"; exit 1; }; \
	python3 tests/cases/scan_swap/swap_scan_inputs.py $(ECO_SCAN)/lualaba_vrs/netlist.v \
	  $(ECO_SCAN)/lualaba_vrs/chains.json $(ECO_SCAN_BAD)/netlist.v --chain $$chain --positions $$positions && \
	echo $$chain > $(ECO_SCAN_BAD)/chain
	$(call run_scan,$(ECO_SCAN_BAD),$(ECO_SCAN)/vrs_slice/netlist.v $(ECO_SCAN_BAD)/netlist.v,$(ECO_SCAN)/lualaba_vrs,-DTOP_LEVEL)
	@chain=$$(cat $(ECO_SCAN_BAD)/chain); \
	if grep -q "^scan shift: FAIL" $(ECO_SCAN_BAD)/run.log && \
	  grep -q "^scan shift: chain $$chain, .* [1-9][0-9]* wrong" $(ECO_SCAN_BAD)/run.log; then \
	  echo "eco-scan-bad: the check rejected the broken spliced chain $$chain, as it must"; \
	else \
	  echo "eco-scan-bad: FAIL, the check did not find the broken spliced chain $$chain"; exit 1; \
	fi

# Four-state reset run on the patched RTL, and on the ECO's routed top with release 1.1's routed slices
# The netlist run takes the cell models that the scan check makes from the kit's Liberty, with the clock gate's own.
ECO_DESIGN_FILE := designs/lualaba_vrs_eco.json
define fourstate_verdict
	@if [ "$$(cat $(1)/exit_code)" = 0 ] && grep -q "^fourstate: PASS" $(1)/run.log; then \
	  echo "fourstate $(2): PASS"; \
	else \
	  grep -m 10 "^ERROR\|unknown:" $(1)/run.log; \
	  echo "fourstate $(2): FAIL, exit code $$(cat $(1)/exit_code), log in $(1)/run.log"; exit 1; \
	fi
endef

eco-fourstate: eco-sources
	$(call run_fourstate,$(ECO_CHECKS)/fourstate,,$(ECO_DESIGN_FILE))
	$(call fourstate_verdict,$(ECO_CHECKS)/fourstate,patched RTL)

eco-fourstate-netlist: $(SCAN_DIR)/cells.v $(ECO_SCAN)/vrs_slice/netlist.v $(ECO_SCAN)/lualaba_vrs/netlist.v
	$(call run_fourstate,$(ECO_CHECKS)/fourstate_netlist,,,tests/scan/clock_gate_cells.v $(ECO_SCAN)/vrs_slice/netlist.v \
	  $(ECO_SCAN)/lualaba_vrs/netlist.v,$(SCAN_DIR)/cells.v)
	$(call fourstate_verdict,$(ECO_CHECKS)/fourstate_netlist,routed ECO top)

# The check must reject the ECO's routed top with the normalizer's FIFO read pointer out of reset, as the RTL check
# must reject release 1.1's normalizer without that reset
ECO_FOURSTATE_BAD := $(ECO_CHECKS)/fourstate_bad
eco-fourstate-bad: $(SCAN_DIR)/cells.v $(ECO_SCAN)/vrs_slice/netlist.v $(ECO_SCAN)/lualaba_vrs/netlist.v \
  tests/cases/eco_checks/unreset_registers.py
	@mkdir -p $(ECO_FOURSTATE_BAD)
	@python3 tests/cases/eco_checks/unreset_registers.py $(ECO_SCAN)/lualaba_vrs/netlist.v u_normalizer.read_pointer \
	  $(ECO_FOURSTATE_BAD)/netlist.v
	$(call run_fourstate,$(ECO_FOURSTATE_BAD),,,tests/scan/clock_gate_cells.v $(ECO_SCAN)/vrs_slice/netlist.v \
	  $(ECO_FOURSTATE_BAD)/netlist.v,$(SCAN_DIR)/cells.v)
	@if grep -q "^fourstate: FAIL" $(ECO_FOURSTATE_BAD)/run.log && grep -q "unknown:" $(ECO_FOURSTATE_BAD)/run.log; then \
	  grep -m 3 "unknown:" $(ECO_FOURSTATE_BAD)/run.log; \
	  echo "eco-fourstate-bad: the check rejected the top with the read pointer out of reset, as it must"; \
	else \
	  echo "eco-fourstate-bad: FAIL, the check did not report unknown outputs on the changed top"; exit 1; \
	fi
