# Synthesis commands

SYNTH_THREADS := 8
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Inputs of a level's synthesis
# A stage is redone only when the content of one of these changes, so the stamp below holds their hash, not a date.
synth_inputs = designs/$(1).json $(shell jq -r '.files[]' designs/$(1).json) \
  flow/constraints/$(1)_func.sdc flow/constraints/$(1)_common.sdc /opt/signoff/sdc.tcl \
  tools/synth.tcl tools/tools.mk \
  $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth-slice synth-top FORCE
.PRECIOUS: build/%/synth.hash
FORCE:

synth-slice: build/vrs_slice/synth.v
synth-top: build/lualaba_vrs/synth.v

# Hash the inputs and rewrite the stamp only when the hash differs
build/%/synth.hash: FORCE
	@mkdir -p $(@D)
	@hash=$$( { gatesyn --version; cat $(call synth_inputs,$*); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@; echo "synthesis inputs of $* changed"; fi

# Synthesize a level
# The netlist is the stage's checkpoint: later stages start from it, and it is rebuilt only when its stamp changes.
build/%/synth.v: build/%/synth.hash
	@echo "synthesizing $* with $(SYNTH_THREADS) threads"
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn \
	  tools/synth.tcl $* build/$* flow/constraints/$*_func.sdc $(shell jq -r '.files[]' designs/$*.json) \
	  > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log; exit 1; }
	@grep -h "FLOW-040\|synthesis of" build/$*/synth.log
