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
