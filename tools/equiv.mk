# Equivalence commands

EQUIV_STAGE := final
EQUIV_THREADS := 4
EQUIV_WALL_S := 900
EQUIV_ENV := EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S)

.PHONY: equiv equiv-slice equiv-top equiv-bad equiv-copies-bad

# Run every check even when one fails
equiv:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k equiv-slice equiv-top equiv-bad equiv-copies-bad

# The last layout stage writes each level's netlist beside its database
equiv-slice: build/vrs_slice/layout/$(EQUIV_STAGE).odb
	@$(EQUIV_ENV) bash tools/equiv.sh vrs_slice vrs_slice build/vrs_slice/layout/$(EQUIV_STAGE).v

equiv-top: build/lualaba_vrs/layout/$(EQUIV_STAGE).odb
	@$(EQUIV_ENV) bash tools/equiv.sh lualaba_vrs lualaba_vrs build/lualaba_vrs/layout/$(EQUIV_STAGE).v

# The check must reject the slice netlist with one AND gate turned into an OR gate.
# It runs after the slice check, because a rejection says nothing while the unchanged netlist fails too.
BAD_NETLIST := build/equiv/vrs_slice_bad.v
equiv-bad: equiv-slice tests/cases/equiv_bad/make_bad_netlist.py
	@mkdir -p build/equiv
	@python3 tests/cases/equiv_bad/make_bad_netlist.py build/vrs_slice/layout/$(EQUIV_STAGE).v $(BAD_NETLIST)
	@status=0; $(EQUIV_ENV) bash tools/equiv.sh vrs_slice vrs_slice_bad $(BAD_NETLIST) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "the check rejected the changed netlist"; \
	else \
	  echo "the check gave exit $$status on the changed netlist, where 1 was expected"; exit 1; \
	fi

# The top's check must reject its routed netlist with one clock gate copy on another gate's enable, in the proof
# against the gates merged, and name that copy. The checker ends that proof with exit 2 (a register without a
# partner: the changed copy is no clone of its gate) and names the copy as the suspect; a pass or an exit without
# that name fails this case. It runs after the top's check, for the same reason.
BAD_COPY_NETLIST := build/equiv/lualaba_vrs_copy_bad.v
equiv-copies-bad: equiv-top tests/cases/equiv_bad/make_bad_copy.py
	@mkdir -p build/equiv
	@python3 tests/cases/equiv_bad/make_bad_copy.py build/lualaba_vrs/layout/$(EQUIV_STAGE).v $(BAD_COPY_NETLIST) \
	  build/equiv/lualaba_vrs_copy_bad.name
	@status=0; $(EQUIV_ENV) bash tools/equiv.sh lualaba_vrs lualaba_vrs_copy_bad $(BAD_COPY_NETLIST) > build/equiv/lualaba_vrs_copy_bad.log 2>&1 \
	  || status=$$?; cat build/equiv/lualaba_vrs_copy_bad.log; \
	if [ $$status -ne 0 ] && grep -q "differs from its gates merged" build/equiv/lualaba_vrs_copy_bad.log && \
	  grep -qF "suspect: $$(head -1 build/equiv/lualaba_vrs_copy_bad.name) " build/equiv/lualaba_vrs_copy_bad.log; then \
	  echo "equiv-copies-bad: the check rejected the gate copy on another enable (exit $$status), naming it, as it must"; \
	else \
	  echo "equiv-copies-bad: FAIL, exit $$status on the changed copy, where a failure of the proof against the gates merged naming the copy was expected"; \
	  exit 1; \
	fi

# Current RTL against release 1.0
# eqcheck takes RTL only as the reference and needs a netlist on the other side, so the synthesized netlist of the
# current RTL stands in for that RTL. It is proved against the current RTL and against the release RTL, at the
# level's ports with free registers and scan_en at 0, at the top from the ports' resets. Every power-up (at the top,
# every reset) of it then acts as one of each RTL, and each RTL has one behaviour at its ports after a reset, so the
# two RTLs agree there cycle for cycle. The routed netlist would serve too, but the synthesized one exists as soon as
# the RTL changes. At the top the proof against the release RTL can end without an answer (exit 2); make
# trace-release then compares the ports in every run of the locked bench.
.PHONY: equiv-release equiv-release-slice equiv-release-top equiv-release-bad

equiv-release:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k equiv-release-slice equiv-release-top

equiv-release-slice: build/vrs_slice/synth.v release-rtl
	@$(EQUIV_ENV) bash tools/equiv.sh vrs_slice release_vrs_slice_current $<
	@$(EQUIV_ENV) EQUIV_RACE=hold bash tools/equiv.sh vrs_slice release_vrs_slice_$(RELEASE_REF) $< $(RELEASE_DIR)

equiv-release-top: build/lualaba_vrs/synth.v release-rtl
	@$(EQUIV_ENV) bash tools/equiv.sh lualaba_vrs release_lualaba_vrs_current $<
	@$(EQUIV_ENV) EQUIV_RACE=hold bash tools/equiv.sh lualaba_vrs release_lualaba_vrs_$(RELEASE_REF) $< $(RELEASE_DIR)

# The comparison must reject a slice whose addend gates ignore the second bundle of a pair.
# The patched copy is synthesized and must still pass against its own RTL, so that the rejection comes from the
# patch and not from synthesis.
equiv-release-bad: equiv-release-slice release-bad-rtl
	@echo "synthesizing the patched vrs_slice"
	@mkdir -p $(RELEASE_BAD)/vrs_slice
	@SYNTH_THREADS=$(EQUIV_THREADS) gatesyn tools/synth.tcl vrs_slice $(RELEASE_BAD)/vrs_slice flow/constraints/vrs_slice_func.sdc \
	  $(addprefix $(RELEASE_BAD)/,$(shell jq -r '.files[]' designs/vrs_slice.json)) \
	  > $(RELEASE_BAD)/vrs_slice/synth.log 2>&1 || { tail -20 $(RELEASE_BAD)/vrs_slice/synth.log; exit 1; }
	@$(EQUIV_ENV) bash tools/equiv.sh vrs_slice release_bad_own $(RELEASE_BAD)/vrs_slice/synth.v $(RELEASE_BAD)
	@status=0; $(EQUIV_ENV) EQUIV_RACE=hold bash tools/equiv.sh vrs_slice release_bad $(RELEASE_BAD)/vrs_slice/synth.v $(RELEASE_DIR) \
	  || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "Found difference" build/equiv/release_bad/run.log && \
	  grep -q "u_addend_gate" build/equiv/release_bad/run.log; then \
	  echo "equiv-release-bad: the check rejected the patched slice at its addend gates, as it must"; \
	else \
	  echo "equiv-release-bad: FAIL, exit $$status on the patched slice, where 1 with a difference at u_addend_gate was expected"; \
	  exit 1; \
	fi
