# Workload activity for power

POWER_DIR := build/power
POWER_NETLIST ?= build/lualaba_vrs/synth.v
ACTIVITY_SEED ?= 1
ACTIVITY_THREADS := 4
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS := $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v tests/scan/clock_gate_cells.v
POWER_BENCH := $(shell jq -r '.bench.files[]' designs/lualaba_vrs.json) flow/power/activity_dump.sv
POWER_RTL := $(shell jq -r '.files[]' designs/lualaba_vrs.json)

# A flat netlist holds every net at the block's own level, so its run records two levels and skips the cell models.
ACTIVITY_OPTIONS_rtl :=
ACTIVITY_OPTIONS_netlist := --trace-depth 2

.PRECIOUS: $(POWER_DIR)/%/inputs.hash $(POWER_DIR)/%/workload.saif

# Make the cell models of both runs from the kit's typical Liberty
# The clock gate cell has no function in the Liberty, so its model comes from the scan check.
$(POWER_DIR)/cells.v: $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	@TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $<; write_verilog -noattr $@" \
	  > $(POWER_DIR)/cells.log 2>&1 || { cat $(POWER_DIR)/cells.log; echo "activity: FAIL, no cell models"; exit 1; }

# List the files of the two runs
# The RTL run simulates the design as written. The netlist run puts the netlist under trial in place of the
# top's RTL and keeps the slices' RTL, since the top's netlist holds the slices as black boxes.
$(POWER_DIR)/rtl/files.f: FORCE $(POWER_DIR)/cells.v
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_RTL) $(POWER_BENCH) $(POWER_MODELS) "-v $(POWER_DIR)/cells.v" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(POWER_DIR)/netlist/files.f: FORCE $(POWER_DIR)/cells.v
	@mkdir -p $(@D)
	@[ -s $(POWER_NETLIST) ] || { echo "activity: FAIL, $(POWER_NETLIST) is missing"; exit 1; }
	@printf '%s\n' $(filter-out rtl/lualaba_vrs.sv,$(POWER_RTL)) $(POWER_NETLIST) $(POWER_BENCH) $(POWER_MODELS) \
	  "-v $(POWER_DIR)/cells.v" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Hash the sources of a run and the simulator's version, and rewrite the stamp only when the hash differs
$(POWER_DIR)/%/inputs.hash: $(POWER_DIR)/%/files.f FORCE
	@hash=$$( { poppy --version 2>&1; sed 's/^-v //' $< | xargs cat; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@; echo "activity: sources of the $* run changed"; fi

# Simulate the workload run and record the activity of every net of the block
# The netlist run takes about six minutes with the record and half a minute without it.
$(POWER_DIR)/%/workload.saif: $(POWER_DIR)/%/inputs.hash
	@echo "activity: building the $* run"
	@rm -f $@
	@poppy verilate --binary --timing --trace-saif --trace-underscore $(ACTIVITY_OPTIONS_$*) -DFUNCTIONAL --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module lualaba_vrs_tb -f $(@D)/files.f --Mdir $(@D)/obj \
	  -j $(ACTIVITY_THREADS) -o bench > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	@echo "activity: simulating the workload run ($*)"
	@start=$$(date +%s); \
	$(@D)/obj/bench +verilator+seed+$(ACTIVITY_SEED) +test=workload +period_ns=7.81 +activity=$@.part \
	  > $(@D)/run.log 2>&1; status=$$?; \
	grep "FIGURE\|BENCH" $(@D)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(@D)/run.log || [ ! -s $@.part ]; then \
	  tail -20 $(@D)/run.log; echo "activity: FAIL, the workload run of $* did not pass"; exit 1; \
	fi; \
	mv $@.part $@; echo "activity: $@ in $$(( $$(date +%s) - start )) s"
