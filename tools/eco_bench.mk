# Release 1.2: port traces and proof of the patched RTL against release 1.1

TRACE_ECO_DIR := build/traces_eco
TRACE_ECO_JOBS ?= 4
TRACE_ECO_ENV = TRACE_JOBS=$(TRACE_ECO_JOBS)
ECO_TRACE_RTL := $(TRACE_ECO_DIR)/patched_rtl
ECO_BAD_RTL := $(TRACE_ECO_DIR)/bad_rtl

.PHONY: eco-trace-rtl eco-bad-rtl trace-eco trace-eco-bad equiv-eco-release equiv-eco-release-bad

# The patched RTL beside release 1.1's design description, laid out as the trace script reads a root
eco-trace-rtl: eco-sources
	@rm -rf $(ECO_TRACE_RTL) && mkdir -p $(ECO_TRACE_RTL)/designs
	@cp -r $(ECO_SRC)/rtl $(ECO_TRACE_RTL)/
	@cp designs/lualaba_vrs.json $(ECO_TRACE_RTL)/designs/
	@echo "eco-trace-rtl: patched RTL in $(ECO_TRACE_RTL)"

# A copy of the patched RTL with the sed scripts of tests/cases/eco_trace_bad applied
eco-bad-rtl: eco-trace-rtl
	@rm -rf $(ECO_BAD_RTL) && cp -r $(ECO_TRACE_RTL) $(ECO_BAD_RTL)
	@for script in tests/cases/eco_trace_bad/*.sed; do \
	  name=$$(basename $$script .sed); \
	  sed -f $$script $(ECO_TRACE_RTL)/rtl/$$name.sv > $(ECO_BAD_RTL)/rtl/$$name.sv; \
	  if cmp -s $(ECO_TRACE_RTL)/rtl/$$name.sv $(ECO_BAD_RTL)/rtl/$$name.sv; then \
	    echo "eco-bad-rtl: FAIL, $$script changed nothing"; exit 1; \
	  fi; \
	  echo "eco-bad-rtl: patched $$name.sv"; diff $(ECO_TRACE_RTL)/rtl/$$name.sv $(ECO_BAD_RTL)/rtl/$$name.sv || true; \
	done

# Every run of the locked bench on release 1.1's RTL and on the patched RTL, with the ports compared edge by edge.
# The locked bench never writes 0x74, so the offset stays 0 and the patched top must match release 1.1 in every cycle.
trace-eco: eco-trace-rtl
	@$(TRACE_ECO_ENV) TRACE_LABEL=release-1.1 bash tools/port_traces.sh . $(TRACE_ECO_DIR)/release
	@$(TRACE_ECO_ENV) TRACE_LABEL=patched bash tools/port_traces.sh $(ECO_TRACE_RTL) $(TRACE_ECO_DIR)/patched
	@python3 scripts/compare_port_traces.py $(TRACE_ECO_DIR)/release $(TRACE_ECO_DIR)/patched

# The comparison must reject the bad copy against the release 1.1 traces just written
trace-eco-bad: trace-eco eco-bad-rtl
	@$(TRACE_ECO_ENV) TRACE_LABEL=bad bash tools/port_traces.sh $(ECO_BAD_RTL) $(TRACE_ECO_DIR)/bad
	@if python3 scripts/compare_port_traces.py $(TRACE_ECO_DIR)/release $(TRACE_ECO_DIR)/bad > $(TRACE_ECO_DIR)/bad.log 2>&1; then \
	  cat $(TRACE_ECO_DIR)/bad.log; echo "trace-eco-bad: FAIL, the comparison passed the bad copy"; exit 1; \
	elif grep -q "differs at" $(TRACE_ECO_DIR)/bad.log; then \
	  grep -m 1 -A 2 "differs at" $(TRACE_ECO_DIR)/bad.log | cut -c 1-200; grep "^port traces: FAIL" $(TRACE_ECO_DIR)/bad.log; \
	  echo "trace-eco-bad: the comparison rejected the bad copy, as it must"; \
	else \
	  cat $(TRACE_ECO_DIR)/bad.log; echo "trace-eco-bad: FAIL, the comparison failed, but on no difference of the traces"; exit 1; \
	fi

# Proof of the patched RTL against release 1.1 with every write to 0x74 taken as a read
# Only exit 0 passes. Exit 2 is no answer, and make trace-eco then stands for the proof.
ECO_EQUIV_ENV := EQUIV_THREADS=4 EQUIV_WALL_S=900

equiv-eco-release: eco-sources
	@$(ECO_EQUIV_ENV) bash tools/eco_equiv.sh patched $(ECO_SRC)

# The proof must reject the bad copy with a difference, after the bad copy's netlist is proved equal to its own RTL
equiv-eco-release-bad: eco-bad-rtl
	@status=0; $(ECO_EQUIV_ENV) bash tools/eco_equiv.sh bad $(ECO_BAD_RTL) || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "Found difference" build/eco/proof_1.1/bad/release/run.log; then \
	  echo "equiv-eco-release-bad: the proof rejected the bad copy, as it must"; \
	else \
	  echo "equiv-eco-release-bad: FAIL, exit $$status on the bad copy, where 1 with a difference was expected"; exit 1; \
	fi
