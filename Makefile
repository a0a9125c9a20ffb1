# ----------------------------------------------------------------------------
# Makefile
# Chip flow from RTL to the placed database
# ----------------------------------------------------------------------------

THREADS  ?= 8
BUILD    ?= build
DESIGN   := fujisawa_hub

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

export THREADS
export BUILD_DIR := $(abspath $(BUILD))

RTL      := $(wildcard rtl/*.sv)
SDC      := $(wildcard constraints/func.sdc)
SETTINGS := flow/config.tcl
STAGE    := $(SETTINGS) flow/load.tcl

# One database a stage, each run from the last
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB  := $(BUILD)/floorplan/floorplan.odb
PADS_DB       := $(BUILD)/pads/pads.odb
MACROS_DB     := $(BUILD)/macros/macros.odb
SCAN_DB       := $(BUILD)/scan/scan.odb
PDN_DB        := $(BUILD)/pdn/pdn.odb
GLOBAL_DB     := $(BUILD)/place/place.odb
REPAIR_DB     := $(BUILD)/repair/repair.odb

# An OpenROAD stage writes its log beside its database and shows the log's end on failure
define openroad_stage
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/$(1).log flow/$(1).tcl > /dev/null || { tail -20 $(@D)/$(1).log; exit 1; }
endef

.PHONY: all synth floorplan pads macros scan pdn global-place place check-floorplan picture clean \
        bench mutants model early check-placed ci

all: place

synth:        $(SYNTH_NETLIST)
floorplan:    $(FLOORPLAN_DB)
pads:         $(PADS_DB)
macros:       $(MACROS_DB)
scan:         $(SCAN_DB)
pdn:          $(PDN_DB)
global-place: $(GLOBAL_DB)
place:        $(REPAIR_DB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Yosys runs on one thread, so THREADS reaches it through the environment only
$(SYNTH_NETLIST): $(RTL) flow/synth.tcl $(SETTINGS)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/cells.rpt

# ----------------------------------------------------------------------------
# Floorplan, pads, macros, scan and power grid
# ----------------------------------------------------------------------------

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl $(STAGE)
	$(call openroad_stage,floorplan)

$(PADS_DB): $(FLOORPLAN_DB) flow/pads.tcl $(STAGE)
	$(call openroad_stage,pads)

$(MACROS_DB): $(PADS_DB) flow/macros.tcl $(STAGE)
	$(call openroad_stage,macros)

$(SCAN_DB): $(MACROS_DB) flow/scan.tcl $(STAGE)
	$(call openroad_stage,scan)

$(PDN_DB): $(SCAN_DB) flow/pdn.tcl $(STAGE)
	$(call openroad_stage,pdn)

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

$(GLOBAL_DB): $(PDN_DB) flow/place.tcl $(STAGE)
	$(call openroad_stage,place)

$(REPAIR_DB): $(GLOBAL_DB) flow/repair.tcl $(STAGE) $(SDC)
	$(call openroad_stage,repair)
	@cat $(@D)/reports/timing.rpt

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

check-floorplan: $(REPAIR_DB)
	CHECK_DB=$(abspath $(REPAIR_DB)) $(OPENROAD) -log $(BUILD)/repair/check_floorplan.log flow/check_floorplan.tcl

picture: runs/placement.png

runs/placement.png: $(REPAIR_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/repair/picture.log flow/picture.tcl > /dev/null

# ----------------------------------------------------------------------------
# Verification and sign-off
# ----------------------------------------------------------------------------

SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)

# Each signoff run gets a folder of its own, because a run empties its folder first
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff/mutants

early: $(GLOBAL_DB)
	$(SIGNOFF) --early $(GLOBAL_DB) --out $(BUILD)/signoff/early

check-placed: $(GLOBAL_DB)
	CHECK_DB=$(abspath $(GLOBAL_DB)) $(OPENROAD) -log $(BUILD)/place/check_floorplan.log flow/check_floorplan.tcl

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

# The checks that every landing runs
ci: bench global-place check-placed early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pads $(BUILD)/macros $(BUILD)/scan \
	       $(BUILD)/pdn $(BUILD)/place $(BUILD)/repair
