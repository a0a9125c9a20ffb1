# ----------------------------------------------------------------------------
# shift_hold.tcl
# Hold repair in scan shift mode after the clock tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]

# In shift mode every ULPI domain is clocked from the core clock pad through its test mux,
# so inputs and the paths between domains see other clock arrivals than in functional mode.
# This stage reads the shift constraints in place of the functional ones, which no session
# can unload, and repairs hold on them.
read_libraries
read_db $build/cts/cts.odb
read_sdc $root/constraints/shift.sdc
set_corner_rc
set_routing_layers -signal $signal_layers

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

timing_summary [stage_report hold timing_before.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > [stage_report hold hold_paths_before.rpt]
report_checks -path_delay min -group_path_count 10 -corner slow -digits 3 > [stage_report hold hold_paths_slow_before.rpt]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_summary [stage_report hold timing.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > [stage_report hold hold_paths.rpt]
report_checks -path_delay min -group_path_count 10 -corner slow -digits 3 > [stage_report hold hold_paths_slow.rpt]
report_design_area > [stage_report hold area.rpt]

save_stage hold
