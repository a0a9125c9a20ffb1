# ----------------------------------------------------------------------------
# checks.mk
# The project's own sign-off checks on the final database
# ----------------------------------------------------------------------------

# Inputs of the checks. A damaged copy given on the command line replaces any of them.
# A run of the checks writes under CHECKS alone and only reads its inputs.
CHECK_DB    ?= $(BUILD)/final/$(DESIGN).odb
CHECK_SPEF  ?= $(BUILD)/eco_skew/eco_skew.spef
CHECK_RTL   ?= rtl
CHECK_SDC   ?= $(SDC)
CHECKS      ?= $(BUILD)/checks

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LIB     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SCAN_DIR    := $(CHECKS)/scan
RESET_DIR   := $(CHECKS)/reset
CLOCK_DIR   := $(CHECKS)/clock
AREA_DIR    := $(CHECKS)/area
LAYERS_DIR  := $(CHECKS)/route_layers
DAMAGED_DIR := $(CHECKS)/damaged

.PHONY: own-checks scan-shift four-state clock-report area-report route-layers idle-power \
        damaged-route-layers pad-latency pad-load damaged-pad-load

# Every check runs even when an earlier one fails, and the target fails if any did
own-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k scan-shift four-state clock-report area-report route-layers idle-power \
	  pad-latency pad-load

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The netlist is written on every run and replaces the last one only if it differs,
# so that a changed database rebuilds the simulator and an unchanged one does not
scan-shift: $(CHECK_DB)
	@mkdir -p $(SCAN_DIR)/database
	CHECK_DB=$(abspath $(CHECK_DB)) CHECK_OUT=$(abspath $(SCAN_DIR))/database \
	  $(OPENROAD) -log $(SCAN_DIR)/scan_netlist.log flow/scan_netlist.tcl > $(SCAN_DIR)/scan_netlist.out 2>&1 \
	  || { tail -20 $(SCAN_DIR)/scan_netlist.out; exit 1; }
	cmp -s $(SCAN_DIR)/database/$(DESIGN).v $(SCAN_DIR)/$(DESIGN).v || cp $(SCAN_DIR)/database/$(DESIGN).v $(SCAN_DIR)/$(DESIGN).v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(SCAN_DIR)/simulator/scan_shift
	cd $(SCAN_DIR) && \
	  flops=$$(awk '$$1 == "scan_flops" {print $$2}' database/scan_cells.txt) && \
	  window=$$(awk -v flops=$$flops '$$2 > longest {longest = $$2} END {quarter = int(flops / 4); print (longest > quarter ? longest : quarter) + 128}' database/chains.txt) && \
	  simulator/scan_shift +scan_flops=$$flops +window=$$window \
	    $$(awk '{printf "+traced%d=%d ", $$1, $$2}' database/chains.txt) > scan_shift.log 2>&1; \
	  status=$$?; \
	  awk '{printf "note  chain %d traced with %d flops and %d lockup latches\n", $$1, $$2, $$3}' database/chains.txt; \
	  grep -E '^(pass|FAIL|scan shift)' scan_shift.log; exit $$status

# Cell models come from the kit's Liberty, except the clock gate, which it describes
# by a state table that the import leaves out
$(SCAN_DIR)/cells.v: $(call stamp,scan_cells,,flow/checks.mk)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(SCAN_DIR)/cells.log -p "read_liberty -ignore_miss_func $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -ignore_miss_func $(KIT_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $@"

$(SCAN_DIR)/simulator/scan_shift: $(SCAN_DIR)/$(DESIGN).v $(SCAN_DIR)/cells.v \
                                  $(call stamp,scan_bench,,tb/scan/scan_shift_tb.sv tb/scan/clock_gate_model.v)
	rm -rf $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
	  -Mdir $(@D) -o scan_shift tb/scan/scan_shift_tb.sv tb/scan/clock_gate_model.v \
	  $(SCAN_DIR)/$(DESIGN).v $(SCAN_DIR)/cells.v $(SRAM_MODELS) > $(SCAN_DIR)/verilator.log 2>&1 \
	  || { grep -m 20 '%Error' $(SCAN_DIR)/verilator.log; exit 1; }

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# Icarus cannot elaborate the RTL's variable indices into arrays of vectors, so Yosys
# elaborates it first, with processes and memories left as they are and no optimization
# that could resolve an unknown
RTL_FILES := $(patsubst rtl/%,$(CHECK_RTL)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(SRAM_MODELS)

four-state: $(RTL_FILES) tb/reset/reset_tb.sv
	@mkdir -p $(RESET_DIR)
	$(YOSYS) -q -l $(RESET_DIR)/elaborate.log -p "\
	  read_liberty -lib $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(KIT_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  read_liberty -lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_liberty -lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_slang $(RTL_FILES) --top $(DESIGN); hierarchy -top $(DESIGN); \
	  proc; flatten; memory_collect; bwmuxmap; opt_clean; write_verilog -noattr $(RESET_DIR)/$(DESIGN)_rtl.v"
	iverilog -g2012 -o $(RESET_DIR)/reset.vvp -s reset_tb tb/reset/reset_tb.sv $(RESET_DIR)/$(DESIGN)_rtl.v \
	  $(KIT_MODELS) > $(RESET_DIR)/iverilog.log 2>&1 || { grep -v 'sorry: ifnone' $(RESET_DIR)/iverilog.log | head -20; exit 1; }
	vvp -n $(RESET_DIR)/reset.vvp > $(RESET_DIR)/four_state.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|four-state)' $(RESET_DIR)/four_state.log; exit $$status

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# The timing scripts write a scaled copy of the extraction beside the file they are given, so
# each check reads it through a link in its own folder
spef_link = mkdir -p $(1) && ln -sf $(abspath $(CHECK_SPEF)) $(1)/$(DESIGN).spef

# One OpenROAD session per corner, both at once. The report joins the two.
clock_session = CHECK_CORNER=$(1) CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(CLOCK_DIR))/$(DESIGN).spef \
  CHECK_REPORT=$(abspath $(CLOCK_DIR))/clock_$(1).rpt \
  $(OPENROAD) -log $(CLOCK_DIR)/clock_$(1).log flow/clock_report.tcl > $(CLOCK_DIR)/clock_$(1).out 2>&1

clock-report: $(CHECK_DB) $(CHECK_SPEF) flow/clock_report.tcl $(SDC)
	@$(call spef_link,$(CLOCK_DIR))
	@rm -f $(CLOCK_DIR)/clock_slow.rpt $(CLOCK_DIR)/clock_fast.rpt $(CLOCK_DIR)/clock_report.rpt
	$(call clock_session,slow) & slow_session=$$!; \
	$(call clock_session,fast); fast=$$?; \
	wait $$slow_session; slow=$$?; \
	grep -h -E '^(pass|FAIL|clock_report)' $(CLOCK_DIR)/clock_slow.out $(CLOCK_DIR)/clock_fast.out; \
	cat $(CLOCK_DIR)/clock_slow.rpt $(CLOCK_DIR)/clock_fast.rpt > $(CLOCK_DIR)/clock_report.rpt && \
	test $$slow -eq 0 -a $$fast -eq 0

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

area-report: $(CHECK_DB) flow/area_report.tcl
	@mkdir -p $(AREA_DIR)
	CHECK_DB=$(abspath $(CHECK_DB)) CHECK_REPORT=$(abspath $(AREA_DIR))/area.rpt \
	  $(OPENROAD) -log $(AREA_DIR)/area_report.log flow/area_report.tcl > $(AREA_DIR)/area_report.out 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|area_report)' $(AREA_DIR)/area_report.out || tail -20 $(AREA_DIR)/area_report.out; exit $$status

# ----------------------------------------------------------------------------
# Signal routing layers
# ----------------------------------------------------------------------------

# Stands in for the sign-off rule on the top signal layer, which counts the chip pins on the
# bond pads in TopMetal2
route-layers: $(CHECK_DB) flow/route_layers.tcl
	@mkdir -p $(LAYERS_DIR)
	CHECK_DB=$(abspath $(CHECK_DB)) CHECK_REPORT=$(abspath $(LAYERS_DIR))/route_layers.rpt \
	  $(OPENROAD) -log $(LAYERS_DIR)/route_layers.log flow/route_layers.tcl > $(LAYERS_DIR)/route_layers.out 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|route_layers)' $(LAYERS_DIR)/route_layers.out || tail -20 $(LAYERS_DIR)/route_layers.out; exit $$status

# A copy of the database with one signal wire on TopMetal1, on which route-layers must fail:
#   make damaged-route-layers && make route-layers CHECK_DB=build/checks/damaged/route_layers.odb
damaged-route-layers: $(CHECK_DB) flow/damage_route_layers.tcl
	@mkdir -p $(DAMAGED_DIR)
	CHECK_DB=$(abspath $(CHECK_DB)) DAMAGED_DB=$(abspath $(DAMAGED_DIR))/route_layers.odb \
	  $(OPENROAD) -log $(DAMAGED_DIR)/route_layers.log flow/damage_route_layers.tcl | grep '^damage_route_layers'

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# The idle run's power over its idle window, against the workload's power, at the typical
# corner from the complete sign-off run and at the slow corner from runs of their own, where
# the requirements state their targets. The complete run must have been made first.
FULL_REPORT ?= $(BUILD)/signoff/full/report.json
IDLE_OUT    ?= $(CHECKS)/idle_power
SLOW_OUT    ?= $(CHECKS)/power_slow
IDLE_SLOW   ?= $(CHECKS)/idle_power_slow

idle-power: $(FULL_REPORT) flow/power_ratio.py signoff/fujisawa_hub_idle.toml signoff/fujisawa_hub_slow.toml \
            signoff/fujisawa_hub_idle_slow.toml
	@mkdir -p $(CHECKS)
	signoff run signoff/fujisawa_hub_idle.toml -j $(THREADS) --only power --out $(IDLE_OUT) > $(CHECKS)/idle_power.log 2>&1 & \
	signoff run signoff/fujisawa_hub_slow.toml -j $(THREADS) --only power --out $(SLOW_OUT) > $(CHECKS)/power_slow.log 2>&1 & \
	signoff run signoff/fujisawa_hub_idle_slow.toml -j $(THREADS) --only power --out $(IDLE_SLOW) > $(CHECKS)/idle_power_slow.log 2>&1; \
	  wait; tail -q -n 2 $(CHECKS)/idle_power.log $(CHECKS)/power_slow.log $(CHECKS)/idle_power_slow.log
	@echo "typical corner"; python3 flow/power_ratio.py $(FULL_REPORT) $(IDLE_OUT)/report.json; typical=$$?; \
	  echo "slow corner"; python3 flow/power_ratio.py $(SLOW_OUT)/report.json $(IDLE_SLOW)/report.json; slow=$$?; \
	  test $$typical -eq 0 -a $$slow -eq 0

# ----------------------------------------------------------------------------
# Pad latency
# ----------------------------------------------------------------------------

# The bench's repeat latency on the RTL with the pad and crossing delays of the database added
# at the slow corner. Extraction and bench log come from a complete sign-off run, whose slow
# extraction is already scaled for its corner. The bench log stays out of the prerequisites,
# since make would read the equals sign in its name as an assignment, and the script fails
# without it.
FULL_RUN    ?= $(BUILD)/signoff/full
PAD_SPEF    ?= $(FULL_RUN)/parasitics/slow_1p08V_125C.spef
LATENCY_LOG ?= $(FULL_RUN)/bench/run.test=latency.log
PAD_DIR     := $(CHECKS)/pad_latency

pad-latency: $(CHECK_DB) $(PAD_SPEF) $(CHECK_SDC) flow/pad_latency.tcl
	@mkdir -p $(PAD_DIR)
	CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(PAD_SPEF)) CHECK_BENCH=$(abspath $(LATENCY_LOG)) \
	  CHECK_SDC=$(abspath $(CHECK_SDC)) CHECK_REPORT=$(abspath $(PAD_DIR))/pad_latency.rpt \
	  $(OPENROAD) -log $(PAD_DIR)/pad_latency.log flow/pad_latency.tcl > $(PAD_DIR)/pad_latency.out 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|pad_latency)' $(PAD_DIR)/pad_latency.out; \
	  grep -q '^pad_latency:' $(PAD_DIR)/pad_latency.out || tail -20 $(PAD_DIR)/pad_latency.out; exit $$status

# ----------------------------------------------------------------------------
# Bidirectional pad load
# ----------------------------------------------------------------------------

# Stands in for the sign-off rule on the pads' table range, which counts a bidirectional pad
# pin's own input capacitance into the load that the pin drives. One session per corner, all
# three at once, each on the complete sign-off run's extraction for its corner.
LOAD_DIR := $(CHECKS)/pad_load

load_session = CHECK_CORNER=$(1) CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SDC=$(abspath $(CHECK_SDC)) \
  CHECK_SPEF=$(abspath $(FULL_RUN))/parasitics/$(2).spef CHECK_REPORT=$(abspath $(LOAD_DIR))/pad_load_$(1).rpt \
  $(OPENROAD) -log $(LOAD_DIR)/pad_load_$(1).log flow/pad_load.tcl > $(LOAD_DIR)/pad_load_$(1).out 2>&1

pad-load: $(CHECK_DB) $(CHECK_SDC) flow/pad_load.tcl
	@mkdir -p $(LOAD_DIR)
	@rm -f $(LOAD_DIR)/pad_load_*.rpt
	$(call load_session,slow,slow_1p08V_125C) & slow_session=$$!; \
	$(call load_session,typ,typ_1p20V_25C) & typ_session=$$!; \
	$(call load_session,fast,fast_1p32V_m40C); fast=$$?; \
	wait $$slow_session; slow=$$?; wait $$typ_session; typ=$$?; \
	for corner in slow typ fast; do \
	  grep -E '^(pass|FAIL|pad_load)' $(LOAD_DIR)/pad_load_$$corner.out || tail -5 $(LOAD_DIR)/pad_load_$$corner.out; \
	done; \
	test $$slow -eq 0 -a $$typ -eq 0 -a $$fast -eq 0

# A copy of the constraints with 0.1 pF more board load on one data pin, on which pad-load must fail:
#   make damaged-pad-load && make pad-load CHECK_SDC=build/checks/damaged/pad_load.sdc
damaged-pad-load: $(CHECK_SDC)
	@mkdir -p $(DAMAGED_DIR)
	cp $(CHECK_SDC) $(DAMAGED_DIR)/pad_load.sdc
	echo 'set_load 10.1 [get_ports {ulpi_d1_data[0]}]' >> $(DAMAGED_DIR)/pad_load.sdc
