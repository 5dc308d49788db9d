# Equivalence commands

EQUIV_STAGE := final
EQUIV_THREADS := 4
EQUIV_WALL_S := 900
EQUIV_ENV := EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S)

.PHONY: equiv equiv-slice equiv-top equiv-bad

# Run every check even when one fails
equiv:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k equiv-slice equiv-top equiv-bad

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
