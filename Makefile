# ----------------------------------------------------------------------------
# Makefile
# Chip flow from RTL to the GDS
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

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp of its inputs, not on their dates, so that a fresh checkout resumes a
# restored build folder at the stage whose inputs changed. A stamp holds the hash of each input and
# of the stamp before it, and make rewrites it as it reads the rules, under make -n too, only when
# a hash has changed.
STAMPS := $(BUILD)/stamps

# $(call stamp,NAME,PREVIOUS,INPUTS)
stamp = $(strip \
  $(foreach input,$(3),$(if $(wildcard $(input)),,$(error $(input), an input of $(1), is missing))) \
  $(shell mkdir -p $(STAMPS); \
    new=$(STAMPS)/$(1).$$$$; \
    { sha256sum $(3); $(if $(2),(cd $(STAMPS) && sha256sum $(2).sha256);) } > $$new; \
    if cmp -s $$new $(STAMPS)/$(1).sha256; then rm $$new; else mv $$new $(STAMPS)/$(1).sha256; fi) \
  $(STAMPS)/$(1).sha256)

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# One database a stage, each run from the last
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB  := $(BUILD)/floorplan/floorplan.odb
PADS_DB       := $(BUILD)/pads/pads.odb
MACROS_DB     := $(BUILD)/macros/macros.odb
SCAN_DB       := $(BUILD)/scan/scan.odb
PDN_DB        := $(BUILD)/pdn/pdn.odb
GLOBAL_DB     := $(BUILD)/place/place.odb
REPAIR_DB     := $(BUILD)/repair/repair.odb
STITCH_DB     := $(BUILD)/stitch/stitch.odb
CTS_DB        := $(BUILD)/cts/cts.odb
HOLD_DB       := $(BUILD)/hold/hold.odb
GRT_DB        := $(BUILD)/grt/grt.odb
ROUTE_DB      := $(BUILD)/route/route.odb
ECO_DB        := $(BUILD)/eco/eco.odb
ECO_SHIFT_DB  := $(BUILD)/eco_shift/eco_shift.odb
ECO_FUNC_DB   := $(BUILD)/eco_func/eco_func.odb
ECO_FINAL_DB  := $(BUILD)/eco_final/eco_final.odb
ECO_SKEW_DB   := $(BUILD)/eco_skew/eco_skew.odb
FINAL_GDS     := $(BUILD)/final/$(DESIGN).gds

# Stages after placement read their own settings, which leaves the placed database alone
BACKEND  := $(STAGE) flow/backend.tcl

# An OpenROAD stage writes its log beside its database and shows the end of its output on failure,
# where a Tcl error appears that the log leaves out
define openroad_stage
	@mkdir -p $(@D)
	$(OPENROAD) -log $(@D)/$(1).log flow/$(1).tcl > $(@D)/$(1).out 2>&1 || { tail -20 $(@D)/$(1).out; exit 1; }
endef

.PHONY: all synth floorplan pads macros scan pdn global-place place stitch shift-timing cts shift-hold global-route route eco eco-shift eco-func eco-final eco-skew final-timing gds \
        check-floorplan picture layout-picture clean bench mutants model early check-placed clock-power ci signoff

all: place

synth:        $(SYNTH_NETLIST)
floorplan:    $(FLOORPLAN_DB)
pads:         $(PADS_DB)
macros:       $(MACROS_DB)
scan:         $(SCAN_DB)
pdn:          $(PDN_DB)
global-place: $(GLOBAL_DB)
place:        $(REPAIR_DB)
stitch:       $(STITCH_DB)
cts:          $(CTS_DB)
shift-hold:   $(HOLD_DB)
global-route: $(GRT_DB)
route:        $(ROUTE_DB)
eco:          $(ECO_DB)
eco-shift:    $(ECO_SHIFT_DB)
eco-func:     $(ECO_FUNC_DB)
eco-final:    $(ECO_FINAL_DB)
eco-skew:     $(ECO_SKEW_DB)
gds:          $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Yosys runs on one thread, so THREADS reaches it through the environment only
$(SYNTH_NETLIST): $(call stamp,synth,,$(RTL) flow/synth.tcl $(SETTINGS))
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/cells.rpt

# ----------------------------------------------------------------------------
# Floorplan, pads, macros, scan and power grid
# ----------------------------------------------------------------------------

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(call stamp,floorplan,synth,flow/floorplan.tcl $(STAGE))
	$(call openroad_stage,floorplan)

$(PADS_DB): $(FLOORPLAN_DB) $(call stamp,pads,floorplan,flow/pads.tcl $(STAGE))
	$(call openroad_stage,pads)

$(MACROS_DB): $(PADS_DB) $(call stamp,macros,pads,flow/macros.tcl $(STAGE))
	$(call openroad_stage,macros)

$(SCAN_DB): $(MACROS_DB) $(call stamp,scan,macros,flow/scan.tcl $(STAGE))
	$(call openroad_stage,scan)

$(PDN_DB): $(SCAN_DB) $(call stamp,pdn,scan,flow/pdn.tcl $(STAGE))
	$(call openroad_stage,pdn)

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

$(GLOBAL_DB): $(PDN_DB) $(call stamp,place,pdn,flow/place.tcl $(STAGE))
	$(call openroad_stage,place)

$(REPAIR_DB): $(GLOBAL_DB) $(call stamp,repair,place,flow/repair.tcl $(STAGE) $(SDC))
	$(call openroad_stage,repair)
	@cat $(@D)/reports/timing.rpt

# ----------------------------------------------------------------------------
# Scan chains, clock tree and routing
# ----------------------------------------------------------------------------

$(STITCH_DB): $(REPAIR_DB) $(call stamp,stitch,repair,flow/stitch.tcl $(BACKEND))
	$(call openroad_stage,stitch)
	@cat $(@D)/reports/chains.rpt

# Shift mode timed on the stitched placement, beside the flow
SHIFT_TIMING := $(BUILD)/stitch/reports/shift_timing.rpt

shift-timing: $(SHIFT_TIMING)

$(SHIFT_TIMING): $(STITCH_DB) $(call stamp,shift_timing,stitch,flow/shift_timing.tcl flow/timing.tcl $(BACKEND) constraints/shift.sdc)
	$(call openroad_stage,shift_timing)
	@cat $@

$(CTS_DB): $(STITCH_DB) $(call stamp,cts,stitch,flow/cts.tcl flow/clock_balance.tcl flow/timing.tcl $(BACKEND) $(SDC))
	$(call openroad_stage,cts)
	@cat $(@D)/reports/timing.rpt $(@D)/reports/clocks_after.rpt

$(HOLD_DB): $(CTS_DB) $(call stamp,hold,cts,flow/shift_hold.tcl flow/timing.tcl $(BACKEND) constraints/shift.sdc)
	$(call openroad_stage,shift_hold)
	@cat $(@D)/reports/timing.rpt

$(GRT_DB): $(HOLD_DB) $(call stamp,grt,hold,flow/global_route.tcl flow/timing.tcl $(BACKEND))
	$(call openroad_stage,global_route)
	@cat $(@D)/reports/timing.rpt

$(ROUTE_DB): $(GRT_DB) $(call stamp,route,grt,flow/route.tcl flow/timing.tcl $(BACKEND))
	$(call openroad_stage,route)
	@cat $(@D)/reports/timing.rpt

$(ECO_DB): $(ROUTE_DB) $(call stamp,eco,route,flow/eco.tcl flow/routed_repair.tcl flow/timing.tcl flow/clock_balance.tcl $(BACKEND) $(SDC))
	$(call openroad_stage,eco)
	@cat $(@D)/reports/timing.rpt

$(ECO_SHIFT_DB): $(ECO_DB) $(call stamp,eco_shift,eco,flow/eco_shift.tcl flow/routed_repair.tcl flow/repair_route.tcl flow/timing.tcl $(BACKEND) constraints/shift.sdc)
	$(call openroad_stage,eco_shift)
	@cat $(@D)/reports/timing.rpt

$(ECO_FUNC_DB): $(ECO_SHIFT_DB) $(call stamp,eco_func,eco_shift,flow/eco_func.tcl flow/routed_repair.tcl flow/repair_route.tcl flow/timing.tcl $(BACKEND) $(SDC))
	$(call openroad_stage,eco_func)
	@cat $(@D)/reports/timing.rpt

$(ECO_FINAL_DB): $(ECO_FUNC_DB) $(call stamp,eco_final,eco_func,flow/eco_final.tcl flow/routed_repair.tcl flow/repair_route.tcl flow/timing.tcl $(BACKEND) constraints/shift.sdc)
	$(call openroad_stage,eco_final)
	@cat $(@D)/reports/timing.rpt

$(ECO_SKEW_DB): $(ECO_FINAL_DB) $(call stamp,eco_skew,eco_final,flow/eco_skew.tcl flow/routed_repair.tcl flow/repair_route.tcl flow/timing.tcl $(BACKEND) $(SDC))
	$(call openroad_stage,eco_skew)
	@cat $(@D)/reports/clock_window.rpt $(@D)/reports/timing.rpt

# Both modes timed again on the last extraction, one session each
FINAL_TIMING := $(BUILD)/eco_skew/reports/func_timing.rpt $(BUILD)/eco_skew/reports/shift_timing.rpt

final-timing: $(FINAL_TIMING)

$(BUILD)/eco_skew/reports/%_timing.rpt: $(ECO_SKEW_DB) $(call stamp,final_timing,eco_skew,flow/final_timing.tcl flow/timing.tcl $(BACKEND) $(SDC) constraints/shift.sdc)
	TIMING_MODE=$* $(OPENROAD) -log $(BUILD)/eco_skew/$*_timing.log flow/final_timing.tcl > $(BUILD)/eco_skew/$*_timing.out 2>&1 || { tail -20 $(BUILD)/eco_skew/$*_timing.out; exit 1; }
	@cat $@ $(@D)/$*_clocks.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The kit's seal ring and fill scripts need its technology loaded by name
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT     := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
UNFILLED    := $(BUILD)/final/$(DESIGN)_unfilled.gds

# The kit's fill script finds little room between routed wires and leaves Activ and GatPoly
# unfilled, so an own fill in tiles gives the density rules their minimums
$(FINAL_GDS): $(ECO_SKEW_DB) $(FINAL_TIMING) $(call stamp,gds,eco_skew,flow/gds.tcl flow/gds.py flow/fill.py $(BACKEND))
	$(call openroad_stage,gds)
	$(KLAYOUT) -r flow/gds.py -rd build=$(abspath $(BUILD)) > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	$(KLAYOUT) -r flow/fill.py -rd input=$(abspath $(UNFILLED)) -rd output=$(abspath $@) \
	  > $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

check-floorplan: $(REPAIR_DB)
	CHECK_DB=$(abspath $(REPAIR_DB)) $(OPENROAD) -log $(BUILD)/repair/check_floorplan.log flow/check_floorplan.tcl

picture: runs/placement.png

runs/placement.png: $(REPAIR_DB) $(call stamp,picture,repair,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/repair/picture.log flow/picture.tcl > /dev/null

layout-picture: runs/layout.png runs/layout_small.png

runs/layout.png runs/layout_small.png &: $(FINAL_GDS) $(call stamp,layout_picture,gds,flow/layout_picture.tcl)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/final/picture.log flow/layout_picture.tcl > /dev/null

# ----------------------------------------------------------------------------
# Verification and sign-off
# ----------------------------------------------------------------------------

SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)

# Each signoff run gets a folder of its own, because a run empties its folder first
bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff/mutants

early: $(GLOBAL_DB)
	$(SIGNOFF) --early $(GLOBAL_DB) --out $(BUILD)/signoff/early

check-placed: $(GLOBAL_DB)
	CHECK_DB=$(abspath $(GLOBAL_DB)) $(OPENROAD) -log $(BUILD)/place/check_floorplan.log flow/check_floorplan.tcl

# Power of the clock cells above the gates on the tree stage's database, typical corner
clock-power: $(CTS_DB)
	STAGE=cts $(OPENROAD) -log $(BUILD)/cts/clock_power.log flow/clock_power.tcl

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

# The checks that every landing runs
ci: bench mutants global-place check-placed early

# The complete sign-off run on the final database, both modes at every corner, then the
# hand-off views and the project's own checks. The signoff command ends with exit 0 when every miss is on the pending list.
# The own checks of this run write under its folder, apart from those of a make own-checks.
signoff: $(FINAL_GDS)
	$(SIGNOFF) --record --out $(BUILD)/signoff/full
	$(MAKE) views
	$(MAKE) own-checks CHECKS=$(BUILD)/signoff/full_checks

include flow/checks.mk
include flow/views.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pads $(BUILD)/macros $(BUILD)/scan \
	       $(BUILD)/pdn $(BUILD)/place $(BUILD)/repair $(BUILD)/stitch $(BUILD)/cts $(BUILD)/hold $(BUILD)/grt \
	       $(BUILD)/route $(BUILD)/eco $(BUILD)/eco_shift $(BUILD)/eco_func $(BUILD)/eco_final $(BUILD)/eco_skew $(BUILD)/final $(BUILD)/checks \
	       $(BUILD)/views $(BUILD)/views_damaged $(STAMPS)
