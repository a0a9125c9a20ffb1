# ----------------------------------------------------------------------------
# eco_shift.tcl
# Shift mode hold repair on the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]
source [file join [file dirname [info script]] repair_route.tcl]

# The repair on the routed database sizes clock buffers and trims branch delay cells against
# the functional constraints. Those buffers also carry the core clock to the test muxes, so in
# shift mode the ULPI domains launch earlier into the core domain's synchronizer stages than
# the hold repair after the tree assumed. This stage reads the shift constraints in a session
# of its own, since no session can unload the functional ones, repairs hold on the functional
# repair's placement and then routes the nets of both repairs in one pass.
read_libraries
read_db $build/eco/eco.odb
set block [ord::get_db_block]
read_sdc $root/constraints/shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

set snapshot [placement_snapshot]

# Nets without wires take placement estimates, and every other net the route's extraction
set_corner_rc
estimate_parasitics -placement
set estimates [wire_capacitances]
read_corner_spef $build/route/route.spef
set extracted [wire_capacitances]
timing_summary [stage_report eco_shift timing_before.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > [stage_report eco_shift hold_paths_before.rpt]

# The margin covers the step from the estimates of the repaired nets to their extraction after
# this stage's route. Run 29 repaired with 0.05 ns, and a crossing into port d3's link then
# read -0.012 ns on the extraction, which the final repair does not see in the functional mode.
set shift_hold_margin 0.10
repair_timing -hold -hold_margin $shift_hold_margin -max_utilization $max_utilization -verbose
puts "eco_shift: [place_sram_hold_buffers $snapshot] hold buffers moved beside their SRAM pins"
legalize_changed $snapshot
puts "eco_shift: [destroy_changed_wires $snapshot] cells new, resized or moved"

set detoured [destroy_detoured_wires $estimates $extracted [stage_report eco_shift detours.rpt]]
puts "eco_shift: $detoured detoured nets taken off"

# The global route takes every net without wires, here those of both repairs and the detoured
# ones, and the detailed route only those. The incremental route spent over an hour in its maze
# iterations on run 26's gate bank, so the global route runs whole. Run 28's route here ended
# with overflow after 50 iterations (GRT-0116), so the route goes on with overflow, since the
# detailed route takes the few overflowing edges and must end clean.
set_repair_route_adjustment
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file [stage_report eco_shift congestion.rpt]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

filler_placement $filler_cells
detailed_route -output_drc [stage_report eco_shift drc.rpt] -output_maze $build/eco_shift/maze.log -verbose 1

set round 0
while {[check_antennas] > 0 && $round < 2} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1

  # The diode repair's own route marks the guides congested, which the detailed route refuses
  # (DRT-0352), so the guides are routed again with the overflow allowed
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file [stage_report eco_shift congestion_antennas.rpt]
  filler_placement $filler_cells
  detailed_route -output_drc [stage_report eco_shift drc.rpt] -output_maze $build/eco_shift/maze.log -verbose 1
  incr round
}
write_antenna_report [stage_report eco_shift antennas.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

save_stage eco_shift

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco_shift/eco_shift.spef
read_corner_spef $build/eco_shift/eco_shift.spef
timing_summary [stage_report eco_shift timing.rpt]

report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > [stage_report eco_shift hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report eco_shift electrical.rpt]
report_design_area > [stage_report eco_shift area.rpt]
report_design_area
