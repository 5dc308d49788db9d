# Hold correlation commands

HOLD_DIR := build/hold
HOLD_THREADS := 3
HOLD_LAYOUT ?= build/lualaba_vrs/layout
HOLD_SIGNOFF ?= build/signoff/lualaba_vrs
HOLD_SESSIONS := $(HOLD_DIR)/sessions
HOLD_SLICE := build/vrs_slice/layout

.PHONY: hold-correlation hold-correlation-bad

# Environment of one router session on the top; $(1) mode, $(2) database, $(3) parasitics
hold_env = DESIGN=lualaba_vrs LAYOUT_DIR=$(HOLD_SESSIONS) SLICE_LAYOUT_DIR=$(HOLD_SLICE) \
  LAYOUT_TOOL_HOOK=tools/layout_hook.tcl SDC_FILE=flow/constraints/lualaba_vrs_func.sdc \
  SHIFT_SDC_FILE=flow/constraints/lualaba_vrs_shift.sdc HOLD_MODE=$(1) HOLD_DATABASE=$(HOLD_LAYOUT)/$(2).odb \
  HOLD_PARASITICS=$(3) HOLD_OUTPUT=$(HOLD_SESSIONS)/$(2)_$(1)_$(3).tsv \
  HOLD_SPEF_SLOW=$(HOLD_SIGNOFF)/parasitics/slow_1p08V_125C.spef HOLD_SPEF_FAST=$(HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# Time one database of the layout with the flow's extraction or sign-off's files
define hold_session
	@echo "hold correlation: $(2) in $(1) mode with $(3) parasitics"
	@$(call hold_env,$(1),$(2),$(3)) laypnr -threads $(HOLD_THREADS) -no_splash -exit flow/scripts/hold_correlation.tcl \
	  > $(HOLD_SESSIONS)/$(2)_$(1)_$(3).log 2>&1 || { grep -h "hold correlation\|Error" $(HOLD_SESSIONS)/$(2)_$(1)_$(3).log | tail -5; \
	    echo "hold correlation: FAIL, session $(2) $(1) $(3)"; exit 1; }
endef

# Every endpoint's hold slack on the routed top, with the flow's extraction before and after fill and with sign-off's
# parasitics, against sign-off's own slacks
# Sign-off must have timed this very layout, so its exported DEF must equal the layout's final DEF byte for byte.
hold-correlation: scripts/hold_correlation.py flow/scripts/hold_correlation.tcl
	@for file in $(HOLD_LAYOUT)/final.def $(HOLD_LAYOUT)/final.odb $(HOLD_LAYOUT)/9_eco.odb $(HOLD_SIGNOFF)/layout/final.def; do \
	  [ -s $$file ] || { echo "hold correlation: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	@cmp -s $(HOLD_LAYOUT)/final.def $(HOLD_SIGNOFF)/layout/final.def || \
	  { echo "hold correlation: FAIL, $(HOLD_LAYOUT) is not the layout that sign-off timed in $(HOLD_SIGNOFF)"; exit 1; }
	@rm -rf $(HOLD_SESSIONS) && mkdir -p $(HOLD_SESSIONS)
	$(call hold_session,func,9_eco,flow)
	$(call hold_session,func,final,flow)
	$(call hold_session,func,final,signoff)
	$(call hold_session,shift,9_eco,flow)
	$(call hold_session,shift,final,flow)
	$(call hold_session,shift,final,signoff)
	@python3 scripts/hold_correlation.py --measured $(HOLD_SESSIONS) --signoff $(HOLD_SIGNOFF) \
	  --settings flow/layout/settings_lualaba_vrs.tcl --output $(HOLD_DIR)/hold_correlation.txt

# The comparison must refuse sign-off facts that end in the middle of a line
HOLD_BAD := $(HOLD_DIR)/bad
hold-correlation-bad: tests/cases/hold_correlation_bad/cut_facts.py
	@[ -s $(HOLD_SESSIONS)/9_eco_func_flow.tsv ] || { echo "hold-correlation-bad: FAIL, run make hold-correlation first"; exit 1; }
	@rm -rf $(HOLD_BAD) && mkdir -p $(HOLD_BAD)
	@python3 $< $(HOLD_SIGNOFF) $(HOLD_BAD)/signoff
	@if python3 scripts/hold_correlation.py --measured $(HOLD_SESSIONS) --signoff $(HOLD_BAD)/signoff \
	  --output $(HOLD_BAD)/hold_correlation.txt > $(HOLD_BAD)/run.log 2>&1; then \
	  cat $(HOLD_BAD)/run.log; echo "hold-correlation-bad: the comparison passed cut sign-off facts"; exit 1; \
	elif grep -q "FAIL, .*sta.tsv:[0-9]*: cannot read" $(HOLD_BAD)/run.log; then \
	  grep "FAIL" $(HOLD_BAD)/run.log; echo "hold-correlation-bad: the comparison refused the cut facts, as it must"; \
	else \
	  cat $(HOLD_BAD)/run.log; echo "hold-correlation-bad: the comparison failed, but not on the cut line"; exit 1; \
	fi
