# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees and timing repair after them
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

open_stage stitch
set_corner_rc
set block [ord::get_db_block]

set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The core tree runs from the clock pad to every flop, lockup latch and SRAM clock pin,
# with each clock gate as a sink of it and a tree of its own below. Each ULPI tree starts
# at its test mux. Liberty's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks.
# The tree's nets get no non-default rule, since timing repair after the tree stops on one (ODB-0445).
# The builder adds no dummy loads, since the branch balancing below evens out the arrivals
# and the dummies would switch with the clock for nothing.
clock_tree_synthesis \
  -root_buf                      $cts_root_buffer \
  -buf_list                      $cts_buffers \
  -tree_buf                      $cts_tree_buffer \
  -sink_clustering_buffer        $cts_sink_buffer \
  -sink_clustering_enable \
  -sink_clustering_size          $cts_cluster_size \
  -sink_clustering_max_diameter  $cts_cluster_diameter \
  -distance_between_buffers      $cts_buffer_distance \
  -balance_levels \
  -apply_ndr                     none \
  -dont_use_dummy_load \
  -repair_clock_nets

report_cts -out_file [stage_report cts cts.rpt]

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_corner_rc
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

puts "clock fanout splits: [split_clock_fanout clkbuf_* $cts_split_buffer 8]"

estimate_parasitics -placement
clock_summary  [stage_report cts clocks_tree.rpt]

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------

set balance_count 0
balance_clock clk_core $balance_stages [stage_report cts balance.rpt]

detailed_placement
estimate_parasitics -placement

timing_summary [stage_report cts timing_before.rpt]
clock_summary  [stage_report cts clocks.rpt]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -verbose

set chained [rebuffer_chains]
puts "rebuffer chain links: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -verbose
}

# The scan enable is released for hold repair, so that the shift paths from each flop to the
# next one's scan input are repaired too. Functional setup keeps it at 0.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -verbose
set_case_analysis 0 [get_ports scan_en]

# Timing repair leaves a few nets beyond Liberty's slew, capacitance and fanout limits
repair_design -verbose

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_summary [stage_report cts timing.rpt]
clock_summary  [stage_report cts clocks_after.rpt]

unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > [stage_report cts shift_hold_paths.rpt]
set_case_analysis 0 [get_ports scan_en]

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > [stage_report cts setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > [stage_report cts hold_paths.rpt]
report_clock_latency -include_internal_latency -digits 3 > [stage_report cts latency.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report cts electrical.rpt]
report_design_area > [stage_report cts area.rpt]
report_design_area

save_stage cts
