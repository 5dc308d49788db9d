# Port traces against release 1.0

TRACE_DIR := build/traces
TRACE_JOBS := 4
TRACE_ENV = TRACE_JOBS=$(TRACE_JOBS)

.PHONY: trace-release trace-release-bad

# Record the top's ports in every bench run, on the release RTL and on the current RTL, and compare them edge by edge.
# The simulator runs this bench no faster on several threads, so four runs go at once on one thread each.
trace-release: release-rtl
	@$(TRACE_ENV) TRACE_LABEL=$(RELEASE_REF) bash tools/port_traces.sh $(RELEASE_DIR) $(TRACE_DIR)/release
	@$(TRACE_ENV) TRACE_LABEL=current bash tools/port_traces.sh . $(TRACE_DIR)/current
	@python3 scripts/compare_port_traces.py $(TRACE_DIR)/release $(TRACE_DIR)/current

# The comparison must reject the patched slice of tests/cases/release_bad, against the release traces just written
trace-release-bad: trace-release release-bad-rtl
	@$(TRACE_ENV) TRACE_LABEL=bad bash tools/port_traces.sh $(RELEASE_BAD) $(TRACE_DIR)/bad
	@if python3 scripts/compare_port_traces.py $(TRACE_DIR)/release $(TRACE_DIR)/bad > $(TRACE_DIR)/bad.log 2>&1; then \
	  cat $(TRACE_DIR)/bad.log; echo "trace-release-bad: FAIL, the comparison passed the patched RTL"; exit 1; \
	elif grep -q "differs at" $(TRACE_DIR)/bad.log; then \
	  grep -m 1 -A 2 "differs at" $(TRACE_DIR)/bad.log | cut -c 1-200; grep "^port traces: FAIL" $(TRACE_DIR)/bad.log; \
	  echo "trace-release-bad: the comparison rejected the patched RTL, as it must"; \
	else \
	  cat $(TRACE_DIR)/bad.log; echo "trace-release-bad: FAIL, the comparison failed, but on no difference of the traces"; exit 1; \
	fi
