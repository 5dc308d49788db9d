# Project checks

CHECKS_DIR := build/checks
CHECK_THREADS := 3
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: fourstate fourstate-bad

# Four-state reset check
# The SRAM model needs its behavioural core, and the cell models need their primitives.
FOURSTATE_SEED ?= 1
FOURSTATE_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
FOURSTATE_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Write a file list from the design description, run it, and keep the log
# $(1) run folder, $(2) RTL folder that replaces rtl/ for the files found there, $(3) design description in place of
# the top's, $(4) netlists in place of the design's files, $(5) cell models in place of the kit's
define run_fourstate
	@command -v poppy > /dev/null || { echo "fourstate: FAIL, the simulator is not installed"; exit 1; }
	@for model in $(FOURSTATE_MODELS) $(or $(5),$(FOURSTATE_CELLS)) $(4); do \
	  test -f $$model || { echo "fourstate: FAIL, missing $$model"; exit 1; }; \
	done
	@mkdir -p $(1)
	@$(if $(4),printf '%s\n' $(4),jq -r '.files[]' $(or $(3),designs/lualaba_vrs.json)) | while read -r file; do \
	  if [ -n "$(2)" ] && [ -f "$(2)/$$(basename $$file)" ]; then echo "$(2)/$$(basename $$file)"; else echo "$$file"; fi; \
	done > $(1)/files.f
	@printf '%s\n' $(FOURSTATE_MODELS) "-v $(or $(5),$(FOURSTATE_CELLS))" tests/fourstate/fourstate_tb.sv >> $(1)/files.f
	@echo "fourstate: simulating $$(wc -l < $(1)/files.f) files, seed $(FOURSTATE_SEED)"
	@{ timeout 900 poppy sim -DFUNCTIONAL -f $(1)/files.f --top fourstate_tb --seed $(FOURSTATE_SEED) \
	    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(1)/cache; echo $$? > $(1)/exit_code; } 2>&1 \
	  | tee $(1)/run.log | grep --line-buffered -v "^ERROR\|^ *Time:" || true
endef

fourstate:
	$(call run_fourstate,$(CHECKS_DIR)/fourstate,)
	@if [ "$$(cat $(CHECKS_DIR)/fourstate/exit_code)" = 0 ] && grep -q "^fourstate: PASS" $(CHECKS_DIR)/fourstate/run.log; then \
	  echo "fourstate: PASS"; \
	else \
	  grep -m 10 "^ERROR" $(CHECKS_DIR)/fourstate/run.log; \
	  echo "fourstate: FAIL, exit code $$(cat $(CHECKS_DIR)/fourstate/exit_code), log in $(CHECKS_DIR)/fourstate/run.log"; exit 1; \
	fi

# The check must reject the RTL with one register's reset taken out by a patch in tests/cases
FOURSTATE_BAD := $(CHECKS_DIR)/fourstate_bad
fourstate-bad:
	@rm -rf $(FOURSTATE_BAD)/rtl && mkdir -p $(FOURSTATE_BAD)/rtl
	@for patch in tests/cases/fourstate_reset_removed/*.sed; do \
	  name=$$(basename $$patch .sed); \
	  sed -f $$patch rtl/$$name.sv > $(FOURSTATE_BAD)/rtl/$$name.sv; \
	  if cmp -s rtl/$$name.sv $(FOURSTATE_BAD)/rtl/$$name.sv; then echo "fourstate-bad: $$patch changed nothing"; exit 1; fi; \
	  echo "fourstate-bad: patched $$name.sv"; diff rtl/$$name.sv $(FOURSTATE_BAD)/rtl/$$name.sv || true; \
	done
	$(call run_fourstate,$(FOURSTATE_BAD),$(FOURSTATE_BAD)/rtl)
	@if grep -q "^fourstate: FAIL" $(FOURSTATE_BAD)/run.log && grep -q "^\[.*\] unknown:" $(FOURSTATE_BAD)/run.log; then \
	  echo "fourstate-bad: the check rejected the patched RTL, as it must"; \
	else \
	  echo "fourstate-bad: FAIL, the check did not report unknown outputs on the patched RTL"; exit 1; \
	fi

# Scan shift through every chain of a level
# The netlist is the latest of the level, routed or placed, and the cell models are made from the kit's Liberty.
.PHONY: scan scan-slice scan-top scan-bad FORCE
FORCE:
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_STAGE ?=
CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SCAN_MODELS := $(SCAN_DIR)/cells.v tests/scan/clock_gate_cells.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

scan: scan-slice scan-top

$(SCAN_DIR)/cells.v: $(CELL_LIB)
	@mkdir -p $(@D)
	@echo "scan: cell models from $(notdir $<)"
	@TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $<; write_verilog -noattr $@" \
	  > $(SCAN_DIR)/cells.log 2>&1 || { cat $(SCAN_DIR)/cells.log; echo "scan: FAIL, no cell models"; exit 1; }

# Take the router's own netlist of a level where it wrote one, else write it from the DEF
$(SCAN_DIR)/%/netlist.v: FORCE flow/scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@stage=$(or $(SCAN_STAGE),$(if $(wildcard build/$*/layout/final.v),final,6_place)); \
	if [ -f build/$*/layout/$$stage.v ]; then \
	  echo "scan: netlist of $* from build/$*/layout/$$stage.v"; cp build/$*/layout/$$stage.v $@; \
	else \
	  DESIGN=$* STAGE=$$stage LAYOUT_DIR=build/$*/layout SLICE_LAYOUT_DIR=build/vrs_slice/layout NETLIST_OUT=$@ \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit flow/scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; echo "scan: FAIL, no netlist of $*"; exit 1; }; \
	  grep "^netlist:" $(@D)/netlist.log; \
	fi

$(SCAN_DIR)/vrs_slice/chains.json: $(SCAN_DIR)/vrs_slice/netlist.v scripts/scan_chains.py
	@python3 scripts/scan_chains.py $< --top vrs_slice --liberty $(CELL_LIB) --liberty $(SRAM_LIB) \
	  --output $@ --header $(@D)/chains.svh

$(SCAN_DIR)/lualaba_vrs/chains.json: $(SCAN_DIR)/lualaba_vrs/netlist.v $(SCAN_DIR)/vrs_slice/chains.json scripts/scan_chains.py
	@python3 scripts/scan_chains.py $< --top lualaba_vrs --liberty $(CELL_LIB) \
	  --liberty build/vrs_slice/layout/vrs_slice_slow.lib --block vrs_slice --block-chains $(SCAN_DIR)/vrs_slice/chains.json \
	  --output $@ --header $(@D)/chains.svh

# Shift a level's netlist in the simulator
# $(1) run folder, $(2) netlists, $(3) folder of chains.svh, $(4) extra options
define run_scan
	@command -v poppy > /dev/null || { echo "scan: FAIL, the simulator is not installed"; exit 1; }
	@mkdir -p $(1)
	@printf '%s\n' "+incdir+$(3)" $(SCAN_MODELS) $(2) tests/scan/scan_shift_tb.sv > $(1)/files.f
	@{ timeout 1800 poppy sim -DFUNCTIONAL $(4) -f $(1)/files.f --top scan_shift_tb --seed 1 \
	    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(1)/cache; echo $$? > $(1)/exit_code; } 2>&1 \
	  | tee $(1)/run.log | grep --line-buffered "^scan shift" || true
endef

# Pass only when the simulation passed and the trace found no fault
# $(1) run folder, $(2) chain file, $(3) level
define scan_verdict
	@problems=$$(jq -r '.problems[]' $(2)); \
	if [ -n "$$problems" ]; then echo "$$problems" | sed 's/^/scan: /'; fi; \
	if [ "$$(cat $(1)/exit_code)" = 0 ] && grep -q "^scan shift: PASS" $(1)/run.log && [ -z "$$problems" ]; then \
	  echo "scan $(3): PASS"; \
	else \
	  echo "scan $(3): FAIL, log in $(1)/run.log"; exit 1; \
	fi
endef

scan-slice: $(SCAN_DIR)/cells.v $(SCAN_DIR)/vrs_slice/chains.json
	$(call run_scan,$(SCAN_DIR)/vrs_slice/sim,$(SCAN_DIR)/vrs_slice/netlist.v,$(SCAN_DIR)/vrs_slice,)
	$(call scan_verdict,$(SCAN_DIR)/vrs_slice/sim,$(SCAN_DIR)/vrs_slice/chains.json,vrs_slice)

scan-top: $(SCAN_DIR)/cells.v $(SCAN_DIR)/lualaba_vrs/chains.json
	$(call run_scan,$(SCAN_DIR)/lualaba_vrs/sim,$(SCAN_DIR)/vrs_slice/netlist.v $(SCAN_DIR)/lualaba_vrs/netlist.v,$(SCAN_DIR)/lualaba_vrs,-DTOP_LEVEL)
	$(call scan_verdict,$(SCAN_DIR)/lualaba_vrs/sim,$(SCAN_DIR)/lualaba_vrs/chains.json,lualaba_vrs)

# Four-state reset run on the routed top with its routed slices, the netlists that the scan check takes
# The run takes the cell models that the scan check makes from the kit's Liberty, with the clock gate's own.
.PHONY: fourstate-netlist fourstate-netlist-bad
FOURSTATE_NETLIST := $(CHECKS_DIR)/fourstate_netlist
FOURSTATE_NETLISTS = tests/scan/clock_gate_cells.v $(SCAN_DIR)/vrs_slice/netlist.v
fourstate-netlist: $(SCAN_DIR)/cells.v $(SCAN_DIR)/vrs_slice/netlist.v $(SCAN_DIR)/lualaba_vrs/netlist.v
	$(call run_fourstate,$(FOURSTATE_NETLIST),,,$(FOURSTATE_NETLISTS) $(SCAN_DIR)/lualaba_vrs/netlist.v,$(SCAN_DIR)/cells.v)
	@if [ "$$(cat $(FOURSTATE_NETLIST)/exit_code)" = 0 ] && grep -q "^fourstate: PASS" $(FOURSTATE_NETLIST)/run.log; then \
	  echo "fourstate routed top: PASS"; \
	else \
	  grep -m 10 "^ERROR\|unknown:" $(FOURSTATE_NETLIST)/run.log; \
	  echo "fourstate routed top: FAIL, exit code $$(cat $(FOURSTATE_NETLIST)/exit_code), log in $(FOURSTATE_NETLIST)/run.log"; \
	  exit 1; \
	fi

# The check must reject the routed top with the normalizer's FIFO read pointer out of reset
FOURSTATE_NETLIST_BAD := $(CHECKS_DIR)/fourstate_netlist_bad
fourstate-netlist-bad: $(SCAN_DIR)/cells.v $(SCAN_DIR)/vrs_slice/netlist.v $(SCAN_DIR)/lualaba_vrs/netlist.v \
  tests/cases/eco_checks/unreset_registers.py
	@rm -rf $(FOURSTATE_NETLIST_BAD) && mkdir -p $(FOURSTATE_NETLIST_BAD)
	@python3 tests/cases/eco_checks/unreset_registers.py $(SCAN_DIR)/lualaba_vrs/netlist.v u_normalizer.read_pointer \
	  $(FOURSTATE_NETLIST_BAD)/netlist.v
	$(call run_fourstate,$(FOURSTATE_NETLIST_BAD),,,$(FOURSTATE_NETLISTS) $(FOURSTATE_NETLIST_BAD)/netlist.v,$(SCAN_DIR)/cells.v)
	@if grep -q "^fourstate: FAIL" $(FOURSTATE_NETLIST_BAD)/run.log && grep -q "unknown:" $(FOURSTATE_NETLIST_BAD)/run.log; then \
	  grep -m 3 "unknown:" $(FOURSTATE_NETLIST_BAD)/run.log; \
	  echo "fourstate-netlist-bad: the check rejected the routed top with the read pointer out of reset, as it must"; \
	else \
	  echo "fourstate-netlist-bad: FAIL, the check did not report unknown outputs on the changed top"; exit 1; \
	fi

# The chain tracer must fail on a slice whose spare flip-flop spare_0_0_sdff_0 is renamed out of the spares: the
# tracer leaves spare flip-flops out by name only, so a scan flip-flop outside every chain under any other name
# must count as missing from the chains
SCAN_TRACE_BAD := $(CHECKS_DIR)/scan_trace_bad
SCAN_TRACE_BAD_FLOP := spare_0_0_sdff_0
.PHONY: scan-trace-bad
scan-trace-bad: $(SCAN_DIR)/vrs_slice/netlist.v scripts/scan_chains.py
	@rm -rf $(SCAN_TRACE_BAD) && mkdir -p $(SCAN_TRACE_BAD)
	@grep -q " $(SCAN_TRACE_BAD_FLOP) (" $< || { echo "scan-trace-bad: FAIL, no $(SCAN_TRACE_BAD_FLOP) in $<"; exit 1; }
	@sed 's/ $(SCAN_TRACE_BAD_FLOP) (/ unchained_0_0_sdff_0 (/' $< > $(SCAN_TRACE_BAD)/netlist.v
	@if python3 scripts/scan_chains.py $(SCAN_TRACE_BAD)/netlist.v --top vrs_slice --liberty $(CELL_LIB) --liberty $(SRAM_LIB) \
	  --output $(SCAN_TRACE_BAD)/chains.json --header $(SCAN_TRACE_BAD)/chains.svh > $(SCAN_TRACE_BAD)/trace.log 2>&1; then \
	  cat $(SCAN_TRACE_BAD)/trace.log; echo "scan-trace-bad: the tracer passed a scan flip-flop outside every chain"; exit 1; \
	elif grep -q "spare flip-flops left out" $(SCAN_TRACE_BAD)/trace.log && \
	  grep "FAIL, [0-9]* of [0-9]* scan flip-flops are on the chains" $(SCAN_TRACE_BAD)/trace.log | \
	  awk '{ for (i = 1; i <= NF; i++) if ($$i == "of") ok = ($$(i + 1) == $$(i - 1) + 1) } END { exit !ok }'; then \
	  grep "left out\|FAIL" $(SCAN_TRACE_BAD)/trace.log; \
	  echo "scan-trace-bad: the tracer counted the renamed flip-flop as missing from the chains, as it must"; \
	else \
	  cat $(SCAN_TRACE_BAD)/trace.log; echo "scan-trace-bad: the tracer failed, but not on the one missing flip-flop"; exit 1; \
	fi

# The check must reject a slice netlist whose chain 3 is broken by two swapped scan inputs
SCAN_BAD := $(CHECKS_DIR)/scan_bad
scan-bad: $(SCAN_DIR)/cells.v $(SCAN_DIR)/vrs_slice/chains.json tests/cases/scan_swap/swap_scan_inputs.py
	@mkdir -p $(SCAN_BAD)
	@python3 tests/cases/scan_swap/swap_scan_inputs.py $(SCAN_DIR)/vrs_slice/netlist.v $(SCAN_DIR)/vrs_slice/chains.json \
	  $(SCAN_BAD)/netlist.v
	$(call run_scan,$(SCAN_BAD),$(SCAN_BAD)/netlist.v,$(SCAN_DIR)/vrs_slice,)
	@if grep -q "^scan shift: FAIL" $(SCAN_BAD)/run.log && grep -q "^scan shift: chain 3, .* [1-9][0-9]* wrong" $(SCAN_BAD)/run.log; then \
	  echo "scan-bad: the check rejected the broken chain, as it must"; \
	else \
	  echo "scan-bad: FAIL, the check did not find the broken chain 3"; exit 1; \
	fi
