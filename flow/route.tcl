# ----------------------------------------------------------------------------
# route.tcl
# Detailed route of the globally routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]

open_stage grt
set block [ord::get_db_block]
read_guides $build/grt/grt.guide

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_options [list \
  -output_drc           [stage_report route drc.rpt] \
  -output_maze          $build/route/maze.log \
  -drc_report_iter_step 5 \
  -verbose              1]

detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------

# The filler cells leave no free site, so they give way while the diodes are placed.
# Placement is not legalized again, since that would move routed cells.
proc antenna_round {} {
  global antenna_diode filler_cells route_options
  remove_fillers
  repair_antennas $antenna_diode -iterations 1
  filler_placement $filler_cells
  detailed_route {*}$route_options
}

set round 0
while {[check_antennas] > 0 && $round < 3} {
  antenna_round
  incr round
}
check_antennas -report_file [stage_report route antennas.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's patches
save_stage route
write_def $build/route/route.def

# One extraction with the kit's rules, read at each corner with sign-off's scaling
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/route/route.spef
read_corner_spef $build/route/route.spef
timing_summary [stage_report route timing.rpt]
clock_summary  [stage_report route clocks.rpt]

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > [stage_report route setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > [stage_report route hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report route electrical.rpt]
report_design_area > [stage_report route area.rpt]
