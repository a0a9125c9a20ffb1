# ----------------------------------------------------------------------------
# eco_func.tcl
# Last functional repair on the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]
source [file join [file dirname [info script]] repair_route.tcl]

# The first repair reads the route stage's extraction and estimates the nets that it changes,
# and the route of both repairs moves those nets again. In a trial of the two repairs on the
# routed chip, that route left -0.681 ns of setup on a gate enable path into the bank and
# -0.046 ns of hold into an SRAM's write enable. This stage repairs the functional
# constraints once more on the shift repair's extraction, by sizing and hold buffers only, and
# routes the changed nets again.
open_stage eco_shift
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Where the rows are full, the legalization moves a cell that the repair made larger to the
# nearest free sites. Run 37's functional final repair moved an sg13g2_nor3_2 102 um, and the
# nets on both sides of it doubled. Such a cell takes its former size and place back.
set resize_move_um 10

proc restore_moved_resizes {snapshot} {
  global resize_move_um
  set limit    [ord::microns_to_dbu $resize_move_um]
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      continue
    }
    lassign [dict get $snapshot $name] master x y
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) <= $limit} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
    incr restored
  }
  return $restored
}

set snapshot [placement_snapshot]
remove_fillers

# The shift repair's database holds global routes, and the sizing moves of repair_timing then
# stop the session with signal 11 in the global router's dirty-net callback unless the router
# follows the changes incrementally
set_repair_route_adjustment
global_route -start_incremental -allow_congestion

set_corner_rc
estimate_parasitics -placement
set estimates [wire_capacitances]
read_corner_spef $build/eco_shift/eco_shift.spef
set extracted [wire_capacitances]
timing_summary [stage_report eco_func timing_before.rpt]

# ----------------------------------------------------------------------------
# Clock gates with late enables
# ----------------------------------------------------------------------------

# As in the first repair, where a gate's enable misses setup by more than the bound, the
# largest delay cell below the gate moves ahead of its clock pin, so that the gate takes its
# clock later and its branch keeps its arrival. On the shift repair's extraction of run 37, the
# enable of an up path output gate read -0.728 ns and four gates of a descriptor cache -0.365
# to -0.423 ns, which the first repair's estimates had not shown. The moves come before the
# first resize, since insert_buffer stops with EST-0104 after replace_cell.
set late_enable_ns   -0.3
set delay_cell_order {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc gate_delay_cells {gate} {
  global antenna_diode
  set cells {}
  set net [[[ord::get_db_block] findInst $gate] findITerm GCLK]
  set net [$net getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
        lappend loads [$iterm getInst]
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match clock_balance_* [$load getName]] ||
        [string match clock_balance_drive_* [$load getName]]} {
      break
    }
    lappend cells $load
    set net [[$load findITerm X] getNet]
  }
  return $cells
}

set out [open [stage_report eco_func gate_delays.rpt] w]
set moves {}
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set name  [$inst getName]
  set slack [get_property [get_pins $name/GATE] slack_max]
  if {$slack eq "" || $slack == "INF" || $slack >= $late_enable_ns} {
    continue
  }
  set largest ""
  set rank    0
  foreach cell [gate_delay_cells $name] {
    set index [lsearch -exact $delay_cell_order [[$cell getMaster] getName]]
    if {$index > $rank} {
      set largest $cell
      set rank    $index
    }
  }
  if {$largest eq ""} {
    puts $out [format "%-72s slack %7.3f  no delay cell to move" $name $slack]
    continue
  }
  lappend moves [list $inst $largest]
  puts $out [format "%-72s slack %7.3f  %s moves ahead of CLK" $name $slack [[$largest getMaster] getName]]
}
close $out

set count 0
foreach move $moves {
  lassign $move inst cell
  lassign [$cell getLocation] x y
  set delay_name clock_gate_late_[incr count]
  insert_buffer -buffer_cell [[$cell getMaster] getName] -load_pins [get_pins [$inst getName]/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $delay_name -net_name ${delay_name}_net
}

# The moved cell leaves the chain below the gate, and its loads go to the gate's own net
foreach move $moves {
  set cell   [lindex $move 1]
  set input  [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  foreach net [list $input $output] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$cell findITerm A] disconnect
  [$cell findITerm X] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
puts "eco_func: $count clock gate delay cells moved ahead of the gate"

# ----------------------------------------------------------------------------
# Slow clock edges
# ----------------------------------------------------------------------------

# The routes of the earlier repairs leave a few clock pins of flops, latches, gates and SRAMs
# past the specification's 150 ps at the typical corner, which run 37 read at a lockup latch
# (238 ps) and in ua's transmit storage. A clock buffer with such a pin past 0.17 ns at the slow
# corner takes the next size, and one of the largest size gets a copy beside those pins, fed
# from its own input, whose place the legalization below settles.
set clock_edge_ns    0.17
set clock_edge_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_edge_pins  {CLK GATE_N A_CLK}

set slow_sinks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $clock_edge_pins} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $clock_edge_ns} {
        lappend sinks [list $iterm $slew]
      }
    }
  }
  if {$driver ne "NULL" && [llength $sinks] > 0 &&
      [lsearch -exact $clock_edge_sizes [[[$driver getInst] getMaster] getName]] >= 0} {
    dict set slow_sinks [[$driver getInst] getName] $sinks
  }
}

set out [open [stage_report eco_func clock_edges.rpt] w]
set count 0
set resizes {}
dict for {name sinks} $slow_sinks {
  set driver [$block findInst $name]
  set master [[$driver getMaster] getName]
  set index  [lsearch -exact $clock_edge_sizes $master]
  set worst  [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
  if {$index < [llength $clock_edge_sizes] - 1} {
    lappend resizes [list $name [lindex $clock_edge_sizes [expr {$index + 1}]]]
    puts $out [format "%-64s %-14s to %-14s sink slew %6.3f" $name $master \
      [lindex $clock_edge_sizes [expr {$index + 1}]] $worst]
    continue
  }
  set net   [[$driver findITerm X] getNet]
  set input [[$driver findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[[lindex $sink 0] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set copy_name clock_edge_[incr count]
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block ${copy_name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $copy_net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $copy setPlacementStatus PLACED
  foreach changed [list $net $input] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  puts $out [format "%-64s %-14s copy %-14s for %d sinks, sink slew %6.3f" $name $master $copy_name \
    [llength $sinks] $worst]
}
foreach resize $resizes {
  replace_cell [get_cells [lindex $resize 0]] [lindex $resize 1]
}
close $out
puts "eco_func: [llength $resizes] clock buffers sized up, $count copied beside slow sinks"

# As in the first repair, the board-driven ULPI data inputs stay out of the setup repair, and
# rebuffering stops on a routed database (RSZ-0074), so setup is repaired by sizing alone
set final_setup_margin 0.10
set board_driven       [get_ports ulpi_*_data*]
set_false_path -setup -from $board_driven
repair_timing -setup -setup_margin $final_setup_margin -max_iterations 400 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
unset_path_exceptions -setup -from $board_driven

# The scan enable is released, so that shift paths keep their hold repair too
set final_hold_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $final_hold_margin -max_utilization $max_utilization -verbose
set_case_analysis 0 [get_ports scan_en]

puts "eco_func: [place_sram_hold_buffers $snapshot] hold buffers moved beside their SRAM pins"
legalize_changed $snapshot
set restored [restore_moved_resizes $snapshot]
puts "eco_func: $restored resized cells moved far take their former size and place"
if {$restored > 0} {
  legalize_changed $snapshot
}
puts "eco_func: [destroy_changed_wires $snapshot] cells new, resized or moved"

# ----------------------------------------------------------------------------
# Detoured nets
# ----------------------------------------------------------------------------

set detoured [destroy_detoured_wires $estimates $extracted [stage_report eco_func detours.rpt]]
puts "eco_func: $detoured detoured nets taken off"

# The route runs in a session of its own (route_repair.tcl)
timing_summary [stage_report eco_func timing_repaired.rpt]
write_db $build/eco_func/repaired.odb
