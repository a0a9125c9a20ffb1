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
# Ungated branch and test feed
# ----------------------------------------------------------------------------

# The core clock's flops and latches outside every gate move onto drivers beside the gate
# bank, and the ULPI test muxes onto another, so that the core tree runs from the pad to the
# bank alone and the builder gives each its own tree below. Those within reach of the bank, the
# gates' enable flops among them, get a driver apart from the far ones, whose tree spans the die.
# On one driver, the 47 far sinks of 160 spread a 32-leaf tree over all of them. The builder
# skips a net that already holds a buffer of its own list (CTS-0105), so the drivers take a
# size the list leaves out. They stand 20 um apart, since the builder drops one of two sinks at
# one location.
set core_clock_net [[[$block findInst $core_clock_pad] findITerm $core_clock_pad_pin] getNet]
set bank_x  0
set bank_y  0
set gates   0
set ungated {}
set muxes   {}
foreach iterm [$core_clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {$master eq $clock_gate_cell} {
    lassign [$inst getLocation] x y
    incr bank_x $x
    incr bank_y $y
    incr gates
  } elseif {[string match $test_mux_cell $master]} {
    lappend muxes $pin
  } else {
    lassign [$inst getLocation] x y
    lappend ungated [list $pin $x $y]
  }
}
set bank_x [ord::dbu_to_microns [expr {$bank_x / $gates}]]
set bank_y [ord::dbu_to_microns [expr {$bank_y / $gates}]]

set near {}
set far  {}
foreach sink $ungated {
  lassign $sink pin x y
  set distance [expr {abs([ord::dbu_to_microns $x] - $bank_x) + abs([ord::dbu_to_microns $y] - $bank_y)}]
  if {$distance < $bank_reach} {
    lappend near $pin
  } else {
    lappend far $pin
  }
}
insert_buffer -buffer_cell $branch_driver_cell -load_pins $near \
  -location [list $bank_x [expr {$bank_y - 20.0}]] -buffer_name clock_ungated_near -net_name clock_ungated_near_net
insert_buffer -buffer_cell $branch_driver_cell -load_pins $far \
  -location [list [expr {$bank_x + 20.0}] [expr {$bank_y - 20.0}]] -buffer_name clock_ungated_far -net_name clock_ungated_far_net
# The test muxes hang below a gate of their own in the bank, which gets its driver below
if {[llength $muxes] > 0} {
  insert_buffer -buffer_cell $branch_driver_cell -load_pins $muxes \
    -location [list $bank_x [expr {$bank_y + 20.0}]] -buffer_name clock_test_feed -net_name clock_test_feed_net
}
puts "gate bank: $gates gates, [llength $near] ungated sinks near it, [llength $far] far, [llength $muxes] test muxes"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Each clock gate is a sink of the tree above it and gets a tree of its own below. Each ULPI
# tree starts at its test mux. Liberty's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks.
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
# Gate drivers
# ----------------------------------------------------------------------------

# A gate in the bank drives its subtree's root across the die, up to 0.16 pF, which took an
# sg13g2_slgcp_1 0.8 ns and a 1 ns slew. Each gate of the bank, which placement left FIRM,
# gets a driver of its own beside it, and the balancing below puts its delay cells between the two.
set gate_drivers 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell || [$gate getPlacementStatus] ne "FIRM"} {
    continue
  }
  set loads {}
  foreach net_iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$net_iterm isInputSignal]} {
      lappend loads [get_pins [[$net_iterm getInst] getName]/[[$net_iterm getMTerm] getName]]
    }
  }
  lassign [$gate getLocation] x y
  set name clock_gate_drive_[incr gate_drivers]
  insert_buffer -buffer_cell $gate_driver_cell -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 4000}]]] \
    -buffer_name $name -net_name ${name}_net
}
puts "gate drivers: $gate_drivers"

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------

set balance_count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  balance_clock $name $balance_stages [stage_report cts balance_$name.rpt]
}
balance_macro_pins clk_core $balance_stages $macro_early_ns [stage_report cts balance_macros.rpt]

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
