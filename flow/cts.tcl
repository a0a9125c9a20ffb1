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
# size the list leaves out. Each drives one buffer of the tree below, and the branch balancing
# puts its delay cells ahead of it, so the smallest such size serves. They stand 20 um apart,
# since the builder drops one of two sinks at one location.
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
# Leaves above the gates
# ----------------------------------------------------------------------------

# The builder clusters sinks within 60 um, which splits the gate bank and the ungated branch
# beside it into leaves of 3 or 4 sinks, each an sg13g2_buf_8 that switches in idle. Two leaves
# of one parent become one while their sinks fit the fanout limit, nearest first, and each
# leaf left takes the bank's leaf size at the centre of its sinks.

# The walk passes through the builder's buffers and any repair buffer on the way, and stops
# at the branch drivers, which are named clock_*
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match clock_* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set below [tree_leaves [[$inst findITerm X] getNet]]
    if {[llength $below] > 0} {
      lappend leaves {*}$below
    } elseif {[string match clkbuf_* $name]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc leaf_sinks {leaf} {
  set sinks {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc merge_leaves {net} {
  global max_fanout bank_leaf_cell
  set leaves [tree_leaves $net]
  set parents {}
  foreach leaf $leaves {
    dict lappend parents [[[$leaf findITerm A] getNet] getName] $leaf
  }

  set merged 0
  dict for {parent siblings} $parents {
    while {[llength $siblings] > 1} {
      set leaf     [lindex $siblings 0]
      set siblings [lrange $siblings 1 end]
      lassign [$leaf getLocation] x y
      set nearest  ""
      set shortest ""
      foreach other $siblings {
        if {[llength [leaf_sinks $leaf]] + [llength [leaf_sinks $other]] > $max_fanout} {
          continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$shortest eq "" || $distance < $shortest} {
          set nearest  $other
          set shortest $distance
        }
      }
      if {$nearest eq ""} {
        continue
      }

      set kept_net [[$leaf findITerm X] getNet]
      set old_net  [[$nearest findITerm X] getNet]
      foreach iterm [leaf_sinks $nearest] {
        $iterm disconnect
        $iterm connect $kept_net
      }
      [$nearest findITerm A] disconnect
      [$nearest findITerm X] disconnect
      odb::dbInst_destroy $nearest
      odb::dbNet_destroy $old_net
      set siblings [lsearch -all -inline -not -exact $siblings $nearest]
      incr merged
    }
  }

  set leaf_master [[ord::get_db] findMaster $bank_leaf_cell]
  set leaves [tree_leaves $net]
  foreach leaf $leaves {
    set sum_x 0
    set sum_y 0
    set sinks [leaf_sinks $leaf]
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $leaf setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $leaf setPlacementStatus PLACED
    $leaf swapMaster $leaf_master
  }
  return [list $merged [llength $leaves]]
}

# insert_buffer appends a number to the name it is given
foreach inst [$block getInsts] {
  if {[string match clock_ungated_near* [$inst getName]]} {
    set near_driver $inst
  }
}
set bank_tree [merge_leaves $core_clock_net]
set near_tree [merge_leaves [[$near_driver findITerm X] getNet]]
puts "bank leaves: [lindex $bank_tree 0] merged, [lindex $bank_tree 1] left"
puts "near branch leaves: [lindex $near_tree 0] merged, [lindex $near_tree 1] left"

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
# Sinks beside their gate
# ----------------------------------------------------------------------------

# Each root gate's release count lies beside its gate in the bank, while the builder hangs it
# from a leaf of the gate's subtree out in the unit, up to 1.2 mm away. Behind those leaf wires
# they were the core clock's latest sinks in run 34, and the slowest edges. A sink of a bank
# gate's subtree that lies nearer the gate than its leaf by more than the margin moves onto a
# driver of its own at the centre of such sinks, fed from the gate's driver. The branch
# balancing gives each such driver its own delay cells, after the gates' own.
set local_margin_um 150

proc subtree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[subtree_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc distance_um {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {[ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]}
}

# A leaf left without loads goes, and so does a parent that it leaves bare
proc remove_bare_buffer {inst} {
  while {[string match clkbuf_* [$inst getName]] || [string match clock_split_* [$inst getName]]} {
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set input [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set first [lindex [$input getITerms] 0]
    if {$first eq ""} {
      return
    }
    set inst [driver_of $first]
    if {$inst eq "NULL"} {
      return
    }
  }
}

set local_master [[ord::get_db] findMaster $branch_driver_cell]
set local_count  0
set local_sinks  0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell || [$gate getPlacementStatus] ne "FIRM"} {
    continue
  }
  set drive ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set drive [$iterm getInst]
    }
  }
  if {$drive eq "" || ![string match clock_gate_drive_* [$drive getName]]} {
    continue
  }
  set drive_net [[$drive findITerm X] getNet]

  set group {}
  foreach iterm [subtree_sinks $drive_net] {
    set leaf [driver_of $iterm]
    set sink [$iterm getInst]
    if {$leaf ne $drive && [distance_um $sink $gate] + $local_margin_um < [distance_um $sink $leaf]} {
      lappend group [list $iterm [distance_um $sink $gate]]
    }
  }
  if {[llength $group] == 0} {
    continue
  }
  set group [lrange [lsort -real -index 1 $group] 0 [expr {$max_fanout - 1}]]

  set name      clock_local_[incr local_count]
  set local     [odb::dbInst_create $block $local_master $name]
  set local_net [odb::dbNet_create $block ${name}_net]
  $local_net setSigType CLOCK
  [$local findITerm A] connect $drive_net
  [$local findITerm X] connect $local_net
  set sum_x   0
  set sum_y   0
  set leaves  {}
  foreach item $group {
    set iterm [lindex $item 0]
    lappend leaves [[driver_of $iterm] getName]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $local_net
  }
  $local setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $local setPlacementStatus PLACED
  foreach leaf [lsort -unique $leaves] {
    set inst [$block findInst $leaf]
    if {$inst ne "NULL"} {
      remove_bare_buffer $inst
    }
  }
  incr local_sinks [llength $group]
}
puts "sinks beside their gate: $local_sinks on $local_count drivers of their own"

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------

set balance_count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  balance_clock $name $balance_stages [stage_report cts balance_$name.rpt]
}
balance_clock clk_core $balance_stages [stage_report cts balance_clk_core_local.rpt] local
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
