# ----------------------------------------------------------------------------
# eco_skew.tcl
# Core clock skew and hold on the final extraction
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]
source [file join [file dirname [info script]] repair_route.tcl]

# The routed trim balances branch means within a window of 0.28 ns, and the clock leaf moves of
# the shift final repair are timed on placement estimates. Run 41's final extraction read a core
# skew of 0.740 ns against the specification's 0.6 ns, between a flop on a mid-level buffer of
# its gate's tree at 2.307 ns and a branch trimmed to 3.046 ns, and -0.079 ns of hold into a
# lockup latch whose leaf had moved. This stage works in the functional mode on that extraction.
# It gives slow clock pins a buffer of their own, brings the core's sinks into a window around
# their mean, repairs what the changes leave and routes the few nets that it changes.
open_stage eco_final
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

set snapshot [placement_snapshot]
remove_fillers

# As in the other repairs on the routed chip, the router follows the changes incrementally
set_repair_route_adjustment
global_route -start_incremental -allow_congestion

set_corner_rc
estimate_parasitics -placement
read_corner_spef $build/eco_final/eco_final.spef
timing_summary [stage_report eco_skew timing_before.rpt]
clock_summary  [stage_report eco_skew clocks_before.rpt]

# ----------------------------------------------------------------------------
# Slow clock pins
# ----------------------------------------------------------------------------

# The functional repair gives far sinks a copy of their driver only below the tree builder's
# buffers, and the shift final repair moves a leaf to the centroid of its sinks. Run 41's
# sign-off read 262.1 ps at the typical corner on scan_chain2_lockup3, 1,461 um from a leaf that
# had moved to five flops on the far side, 160 ps on those five, and 238 ps on two lockup
# latches 749 um from a placement repair's buffer, against 150 ps. A copy of each driver fed from
# its input, tried first, loaded the drivers above and put five other pins past the limit. Here
# a register clock pin past 0.19 ns of slew at the slow corner, 136 ps at the typical corner by
# this run's ratio of 1.40, gets a buffer beside it on its own net, shared with the slow pins
# within 300 um, so that the long wire ends at a buffer's input. Each net that changes is
# replaced by a new one, so that the extraction no longer annotates it and its parasitics come
# from placement.
set slow_pin_slew_ns  0.19
set slow_group_um     300
set slow_pin_buffer   sg13g2_buf_4

proc manhattan_um {a b} {
  expr {[ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]}
}

proc renew_net {net} {
  set fresh [odb::dbNet_create [ord::get_db_block] [$net getName]_pins]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
  return $fresh
}

# Slow pins by net
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slow_pin_slew_ns} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_pins [[$iterm getNet] getName] [list $iterm [[$iterm getInst] getLocation] $slew]
}

set slow_log [open [stage_report eco_skew slow_pins.rpt] w]
set count 0
dict for {net_name pins} $slow_pins {
  set net [$block findNet $net_name]
  set groups {}
  foreach pin [lsort -real -decreasing -index 2 $pins] {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[manhattan_um [lindex $groups $index 0 1] [lindex $pin 1]] <= $slow_group_um} {
        lset groups $index [linsert [lindex $groups $index] end $pin]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $pin]
    }
  }

  set net [renew_net $net]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      incr sum_x [lindex $pin 1 0]
      incr sum_y [lindex $pin 1 1]
    }
    set name    clock_pins_[incr count]
    set buffer  [odb::dbInst_create $block [[ord::get_db] findMaster $slow_pin_buffer] $name]
    set fresh   [odb::dbNet_create $block ${name}_net]
    $fresh setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $fresh
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $fresh
      puts $slow_log [format "%-14s %-60s on %-48s slew %6.3f" $name \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $net_name [lindex $pin 2]]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
close $slow_log
puts "eco_skew: $count slow clock pin groups on a buffer of their own"

estimate_parasitics -placement
read_corner_spef $build/eco_final/eco_final.spef
timing_summary [stage_report eco_skew timing_pins.rpt]

# ----------------------------------------------------------------------------
# Core clock window
# ----------------------------------------------------------------------------

# Sinks are the core clock's flops and SRAM clock pins, as in the clock report, at their late
# arrivals at the slow corner. The window of 0.54 ns leaves 0.06 ns of the 0.6 ns limit to the
# extraction after the route.
set skew_half_window_ns 0.27
set skew_cell_order     {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc pin_has_clock {pin name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $name} {
      return 1
    }
  }
  return 0
}

proc core_sinks {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  set sinks {}
  foreach pin $pins {
    if {![pin_has_clock $pin clk_core]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e20} {
      lappend sinks [list $pin $arrival]
    }
  }
  return [lsort -real -index 1 $sinks]
}

proc sinks_mean {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [lindex $sink 1]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# The nearest delay cell of the tree stage above a clock pin, through buffers and clock gates
proc sink_delay_cell {pin} {
  global skew_cell_order
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {[string match clock_balance_* [$driver getName]] && ![string match clock_balance_drive_* [$driver getName]] &&
        [lsearch -exact $skew_cell_order $master] > 0} {
      return $driver
    }
    set input [$driver findITerm A]
    if {[string match *slgcp* $master]} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || ![regexp {^sg13g2_(buf|dlygate|slgcp)} $master]} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

set sinks [core_sinks]
set mean  [sinks_mean $sinks]
set early [expr {$mean - $skew_half_window_ns}]
set late  [expr {$mean + $skew_half_window_ns}]
set skew_log [open [stage_report eco_skew clock_window.rpt] w]
set window_count 0

# One pass over the window. An early sink gets a cell of its own ahead of its clock pin, the
# smallest of the order that brings it into the window. A late sink's delay cell then steps down
# one size at a time, and a step that takes any sink below the window is taken back.
proc clock_window {} {
  global block early late skew_log skew_cell_order window_count
  set sinks [core_sinks]
  puts $skew_log [format "%d sinks, window %.3f to %.3f ns, first %.3f ns, last %.3f ns" \
    [llength $sinks] $early $late [lindex $sinks 0 1] [lindex $sinks end 1]]

  foreach sink $sinks {
    lassign $sink pin arrival
    if {$arrival >= $early} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set net   [$iterm getNet]
    set name  clock_window_[incr window_count]
    set pad   [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $skew_cell_order 0]] $name]
    set fresh [odb::dbNet_create $block ${name}_net]
    $fresh setSigType CLOCK
    $iterm disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $fresh
    $iterm connect $fresh
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    foreach master [lrange $skew_cell_order 1 end] {
      if {[get_property $pin arrival_max_rise] >= $early} {
        break
      }
      set previous [[$pad getMaster] getName]
      replace_cell [get_cells $name] $master
      if {[get_property $pin arrival_max_rise] > $late} {
        replace_cell [get_cells $name] $previous
        break
      }
    }
    puts $skew_log [format "%s %s ahead of %s, %.3f to %.3f ns" $name [[$pad getMaster] getName] \
      [get_full_name $pin] $arrival [get_property $pin arrival_max_rise]]
  }

  foreach sink [lreverse [core_sinks]] {
    lassign $sink pin arrival
    if {$arrival <= $late} {
      break
    }
    set cell [sink_delay_cell $pin]
    while {$cell ne "NULL" && [get_property $pin arrival_max_rise] > $late} {
      set master [[$cell getMaster] getName]
      set index  [lsearch -exact $skew_cell_order $master]
      if {$index <= 0} {
        break
      }
      replace_cell [get_cells [$cell getName]] [lindex $skew_cell_order [expr {$index - 1}]]
      set first [lindex [core_sinks] 0 1]
      if {$first < $early} {
        replace_cell [get_cells [$cell getName]] $master
        puts $skew_log [format "%s stays %s, since %s would take a sink to %.3f ns" [$cell getName] $master \
          [lindex $skew_cell_order [expr {$index - 1}]] $first]
        break
      }
      puts $skew_log [format "%s %s to %s for %s, now %.3f ns" [$cell getName] $master \
        [lindex $skew_cell_order [expr {$index - 1}]] [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }

  set sinks [core_sinks]
  puts $skew_log [format "after: first %.3f ns, last %.3f ns, skew %.3f ns" [lindex $sinks 0 1] [lindex $sinks end 1] \
    [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]]
}

proc outside_window {} {
  global early late
  set sinks [core_sinks]
  expr {[lindex $sinks 0 1] < $early || [lindex $sinks end 1] > $late}
}

puts $skew_log [format "mean %.3f ns" $mean]
clock_window
clock_summary [stage_report eco_skew clocks_window.rpt]

# The new cells and nets get estimates before the repair inserts buffers, which stops with
# EST-0104 on nets that have none
estimate_parasitics -placement
read_corner_spef $build/eco_final/eco_final.spef

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# As in the functional final repair, setup is repaired by sizing alone and the scan enable is
# released for hold, so that the shift paths keep their repair
set skew_setup_margin 0.05
set board_driven      [get_ports ulpi_*_data*]
set_false_path -setup -from $board_driven
repair_timing -setup -setup_margin $skew_setup_margin -max_iterations 400 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
unset_path_exceptions -setup -from $board_driven

set skew_hold_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $skew_hold_margin -max_utilization $max_utilization -verbose
set_case_analysis 0 [get_ports scan_en]

puts "eco_skew: [place_sram_hold_buffers $snapshot] hold buffers moved beside their SRAM pins"
legalize_changed $snapshot
puts "eco_skew: [destroy_changed_wires $snapshot] cells new, resized or moved"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Routes the changed nets, saves the stage and reads its extraction
proc route_changes {} {
  global build platform filler_cells antenna_diode
  global_route -end_incremental -allow_congestion -congestion_report_file [stage_report eco_skew congestion.rpt]

  filler_placement $filler_cells
  detailed_route -output_drc [stage_report eco_skew drc.rpt] -output_maze $build/eco_skew/maze.log -verbose 1

  set round 0
  while {[check_antennas] > 0 && $round < 2} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file [stage_report eco_skew congestion_antennas.rpt]
    filler_placement $filler_cells
    detailed_route -output_drc [stage_report eco_skew drc.rpt] -output_maze $build/eco_skew/maze.log -verbose 1
    incr round
  }
  write_antenna_report [stage_report eco_skew antennas.rpt]

  save_stage eco_skew
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $build/eco_skew/eco_skew.spef
  read_corner_spef $build/eco_skew/eco_skew.spef
}

# The worst hold slack over every path group
proc worst_hold {} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay min -group_path_count 1 -corner fast] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

route_changes
timing_summary [stage_report eco_skew timing_route.rpt]

# The window and the hold repair above time the renewed clock nets on placement estimates. In
# run 41 the route put the buffered slow pins 0.1 to 0.2 ns later than they read, and the
# padded flops' hold 0.08 ns worse. The window and hold are taken again on the stage's own
# extraction, with the scan enable released, and the few changed cells routed.
set round 0
unset_case_analysis [get_ports scan_en]
while {([worst_hold] < 0 || [outside_window]) && $round < 2} {
  set snapshot [placement_snapshot]
  remove_fillers
  global_route -start_incremental -allow_congestion
  estimate_parasitics -placement
  read_corner_spef $build/eco_skew/eco_skew.spef
  clock_window
  estimate_parasitics -placement
  read_corner_spef $build/eco_skew/eco_skew.spef
  repair_timing -hold -hold_margin $skew_hold_margin -max_utilization $max_utilization -verbose
  legalize_changed $snapshot
  puts "eco_skew: [destroy_changed_wires $snapshot] cells new, resized or moved on the extraction"
  route_changes
  incr round
}
set_case_analysis 0 [get_ports scan_en]
close $skew_log

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_summary [stage_report eco_skew timing.rpt]
clock_summary  [stage_report eco_skew clocks.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > [stage_report eco_skew hold_paths.rpt]
report_design_area > [stage_report eco_skew area.rpt]
