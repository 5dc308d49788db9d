# lualaba-vrs build

include tools/tools.mk
-include tools/layout.mk
-include model/murphi/model.mk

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

# Sign off each level from its own layout, the slice first
signoff: build/vrs_slice/layout/final.gds build/lualaba_vrs/layout/final.gds
	signoff run signoff/vrs_slice.toml
	signoff run signoff/lualaba_vrs.toml

# Collect the views that chip integration takes
# The netlists and parasitics are the ones that the last sign-off run wrote.
HANDOFF := build/handoff
handoff: build/vrs_slice/layout/final.gds build/lualaba_vrs/layout/final.gds
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  echo "collecting $$level"; \
	  cp build/$$level/layout/final.gds $(HANDOFF)/$$level.gds && \
	  cp build/$$level/layout/$$level.lef build/$$level/layout/$${level}_*.lib $(HANDOFF)/ && \
	  cp build/signoff/$$level/layout/final.v $(HANDOFF)/$$level.v && \
	  for spef in build/signoff/$$level/parasitics/*.spef; do cp $$spef $(HANDOFF)/$${level}_$$(basename $$spef); done && \
	  cp flow/constraints/$${level}_*.sdc $(HANDOFF)/ || exit 1; \
	done
