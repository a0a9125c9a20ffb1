# ----------------------------------------------------------------------------
# eco_final.tcl
# Clock leaves, pad inputs and shift hold on the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]
source [file join [file dirname [info script]] repair_route.tcl]

# The shift repair meets hold on estimates of the nets that its own route then lays out, and the
# functional repair after it reads the functional constraints alone. In a trial with a shift
# margin of 0.10 ns, two crossings into port d3's link still read -0.004 ns in shift mode on the
# last extraction. This stage repairs shift hold once more on the functional repair's extraction
# and routes the few nets that it changes.
read_libraries
read_db $build/eco_func/eco_func.odb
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
remove_fillers

# As in the functional repair, the database holds global routes, which the router must follow
set_repair_route_adjustment
global_route -start_incremental -allow_congestion

set_corner_rc
estimate_parasitics -placement
read_corner_spef $build/eco_func/eco_func.spef
timing_summary [stage_report eco_final timing_before.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > [stage_report eco_final hold_paths_before.rpt]

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A far copy of the functional repair on a net that already has eight loads gives its driver a
# fanout of 9, so it gets a feed of its own. A leaf buffer far from all of its sinks leaves their
# clock pins slow, so it moves to them. A far copy beside a moved leaf of the same clock hands it
# its sinks, since its own feed is a long wire from a loaded driver and arrives late. Each net
# that changes is replaced by a new one, so that the functional repair's extraction no longer
# annotates it and its parasitics come from placement.
set leaf_slew_ns  0.20
set merge_um      300

# Clock pins read 1.40 times their typical corner slew at the slow corner in run 40, so the
# slow corner's 0.20 ns stands for 143 ps at typical, 5% inside the sign-off limit.
set clock_eco [open [stage_report eco_final clock_leaves.rpt] w]

proc manhattan_um {a b} {
  expr {[ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]}
}

proc load_iterms {net} {
  global antenna_diode
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The cell that a clock net comes from through buffers and delay cells, so that two leaves are
# merged only where they carry the same gated or ungated clock
proc tree_root {inst} {
  while {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    set driver [driver_inst [[$inst findITerm A] getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set inst $driver
  }
  return [$inst getName]
}

proc renew_net {net} {
  set fresh [odb::dbNet_create [ord::get_db_block] [$net getName]_leaf]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
  return $fresh
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Far copies on full nets get a feed of their own, a copy of the full net's driver beside it,
# so that they keep their depth in the tree and the long wire leaves the full net
foreach copy [$block getInsts] {
  if {![string match clkbuf_far_* [$copy getName]] || [string match *_feed [$copy getName]]} {
    continue
  }
  set input [[$copy findITerm A] getNet]
  if {[llength [load_iterms $input]] <= $max_fanout} {
    continue
  }
  set parent [driver_inst $input]
  set upper  [[$parent findITerm A] getNet]
  if {[llength [load_iterms $upper]] >= $max_fanout} {
    puts $clock_eco "[$copy getName] stays on [$input getName], whose upper net [$upper getName] is full too"
    continue
  }
  set name [$copy getName]_feed
  puts $clock_eco "$name copies [$parent getName] on [$upper getName] and feeds [$copy getName] alone"
  set feed [odb::dbInst_create $block [$parent getMaster] $name]
  set feed_net [odb::dbNet_create $block ${name}_net]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $upper
  [$feed findITerm X] connect $feed_net
  [$copy findITerm A] disconnect
  [$copy findITerm A] connect $feed_net
  $feed setLocation {*}[$parent getLocation]
  $feed setPlacementStatus PLACED
  renew_net $input
  renew_net $upper
}

# Leaves far from their sinks, where every load is a register's clock pin
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set register_clock_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
set moved {}
foreach driver [$block getInsts] {
  if {![string match clkbuf_* [$driver getName]] || [$driver findITerm X] eq "NULL"} {
    continue
  }
  set net [[$driver findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [load_iterms $net]
  set worst 0.0
  foreach iterm $loads {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $register_clock_pins $pin]} {
      set worst 0.0
      break
    }
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $leaf_slew_ns} {
    continue
  }
  lassign [centroid $loads] x y
  puts $clock_eco [format "%s moves %.0f um to its %d sinks at %.0f %.0f, worst sink slew %.3f ns" \
    [$driver getName] [manhattan_um [$driver getLocation] [list $x $y]] [llength $loads] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $worst]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  renew_net [[$driver findITerm A] getNet]
  lappend moved [list $driver [renew_net $net] [list $x $y]]
}

# Far copies beside a moved leaf of the same clock hand it their sinks
set copies {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_far_* [$inst getName]]} {
    lappend copies [$inst getName]
  }
}
foreach entry $moved {
  lassign $entry driver net spot
  foreach name $copies {
    set copy [$block findInst $name]
    if {$copy eq "NULL" || $copy eq $driver} {
      continue
    }
    set output [[$copy findITerm X] getNet]
    set sinks  [load_iterms $output]
    set near   1
    foreach iterm $sinks {
      if {[manhattan_um [[$iterm getInst] getLocation] $spot] > $merge_um} {
        set near 0
      }
    }
    if {!$near || [llength $sinks] + [llength [load_iterms $net]] > $max_fanout ||
        [tree_root $copy] ne [tree_root $driver]} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $copy} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set input [[$copy findITerm A] getNet]
    puts $clock_eco "$name hands its [llength $sinks] sinks to [$driver getName] and is removed"
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $output
    renew_net $input
  }
}
close $clock_eco

estimate_parasitics -placement
read_corner_spef $build/eco_func/eco_func.spef
timing_summary [stage_report eco_final timing_leaves.rpt]

# ----------------------------------------------------------------------------
# Slow pad inputs
# ----------------------------------------------------------------------------

# An input pad's core output drives its route to the core's synchronizers alone. Run 37's
# reset pad drove 0.383 pF of wire at 1.268 ns of slew against the cell's 1.2 ns. A pad input
# past 1.0 ns of slew gets an sg13g2_buf_8 beside the pad, which takes over the route.
set pad_slew_ns   1.0
set pad_buffer    sg13g2_buf_8

set count 0
foreach pin [get_pins -hierarchical */p2c] {
  set slew [get_property $pin slew_max]
  set net  [get_nets -quiet -of_objects $pin]
  if {$slew eq "" || $slew < $pad_slew_ns || $net eq "" ||
      [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set name pad_input_[incr count]
  insert_buffer -buffer_cell $pad_buffer -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  puts [format "eco_final: %s buffers %s, slew %.3f ns" $name [get_full_name $pin] $slew]
}

# ----------------------------------------------------------------------------
# Shift hold
# ----------------------------------------------------------------------------

set final_shift_margin 0.05
repair_timing -hold -hold_margin $final_shift_margin -max_utilization $max_utilization -verbose
puts "eco_final: [place_sram_hold_buffers $snapshot] hold buffers moved beside their SRAM pins"
legalize_changed $snapshot
puts "eco_final: [destroy_changed_wires $snapshot] cells new, resized or moved"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -end_incremental -allow_congestion -congestion_report_file [stage_report eco_final congestion.rpt]

filler_placement $filler_cells
detailed_route -output_drc [stage_report eco_final drc.rpt] -output_maze $build/eco_final/maze.log -verbose 1

set round 0
while {[check_antennas] > 0 && $round < 2} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file [stage_report eco_final congestion_antennas.rpt]
  filler_placement $filler_cells
  detailed_route -output_drc [stage_report eco_final drc.rpt] -output_maze $build/eco_final/maze.log -verbose 1
  incr round
}
write_antenna_report [stage_report eco_final antennas.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

save_stage eco_final

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco_final/eco_final.spef
read_corner_spef $build/eco_final/eco_final.spef
timing_summary [stage_report eco_final timing.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > [stage_report eco_final hold_paths.rpt]
report_design_area > [stage_report eco_final area.rpt]
