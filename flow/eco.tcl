# ----------------------------------------------------------------------------
# eco.tcl
# Setup and hold repair on the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Each route moves the clock wires, so timing repaired on global routes reads differently
# once extracted. This stage repairs setup and hold on the routed database with the route
# stage's extraction and takes the wires off the nets that the repair touched, which the shift
# repair's stage routes again.
read_libraries
read_db $build/route/route.odb
set block [ord::get_db_block]

# The shift mode hold repair strung buffers after each DIR pad, whose held input met hold
# against the scan clock tree only 1.0 ns after the edge. In functional mode they lengthen
# the DIR to data release by about 2.5 ns beyond its bound, and the shift constraints now
# give held pins half the shift period, so the hold buffers of that trunk are taken out and
# its nets routed anew.
proc dir_trunk {port} {
  set block [ord::get_db_block]
  set net   [[[$block findInst u_pads_${port}.u_dir.u_cell] findITerm p2c] getNet]
  set trunk [list $net]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm X] getNet]
    lappend trunk $inst $net
  }
  return $trunk
}

set shift_chains {}
foreach port {ua ub d1 d2 d3} {
  foreach item [dir_trunk $port] {
    if {[catch {$item getMaster}] == 0 && [string match hold* [$item getName]]} {
      lappend shift_chains [$item getName]
    }
  }
}
puts "eco: [llength $shift_chains] shift hold buffers after the DIR pads"

# This runs before the routing layers are set, since the global router stops on a removed
# buffer whose nets hold routed segments (GRT-0703)
proc destroy_dir_trunks {} {
  foreach port {ua ub d1 d2 d3} {
    foreach item [dir_trunk $port] {
      if {[catch {$item getWire} wire] == 0 && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
destroy_dir_trunks
if {[llength $shift_chains] > 0} {
  remove_buffers {*}$shift_chains
}
destroy_dir_trunks

read_constraints
set_routing_layers -signal $signal_layers

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Cells and their places before the repair, to find what it changed
set snapshot [placement_snapshot]

remove_fillers

# A buffer at each DIR pad's output splits its trunk, so that the trunk's nets are routed again
# with the nets that the repair changes
foreach port {ua ub d1 d2 d3} {
  set net [[[$block findInst u_pads_${port}.u_dir.u_cell] findITerm p2c] getNet]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -buffer_name dir_trunk_${port} -net_name dir_trunk_${port}_net
}

# Nets that the repair changes take placement estimates, and every other net keeps the
# extraction
set_corner_rc
estimate_parasitics -placement
read_corner_spef $build/route/route.spef
timing_summary [stage_report eco timing_before.rpt]

# ----------------------------------------------------------------------------
# Weak drivers of long nets
# ----------------------------------------------------------------------------

# Several complex gates come in one strength only (o21ai, nand3, nand4), and some of them
# drive routed nets of up to 0.2 pF, with slews up to 3 ns at the slow corner. Sizing cannot
# mend them, and the rebuffering of repair_timing stops on a routed database. Each such
# driver gets an sg13g2_buf_8 at its own place, which takes over the routed net and its loads.
# This runs ahead of the clock trim, since insert_buffer stops with EST-0104 once replace_cell
# has changed a cell in the session. A driver with a slew past 1.5 ns is buffered whatever its
# slack, since the repair's reroute moves such a net's delay by tenths of a ns. An o21ai_1 with
# 1.8 ns of slew and positive slack went from 1.46 ns to 1.85 ns of delay and left -0.444 ns.
set weak_slew_ns      0.9
set weak_slack_ns     0.2
set slew_limit_ns     1.5
set long_net_buffer   sg13g2_buf_8

set weak_drivers {}
foreach net [get_nets -hierarchical *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set pin  [lindex $drivers 0]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $weak_slew_ns} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slew < $slew_limit_ns && ($slack eq "" || $slack > $weak_slack_ns)} {
    continue
  }
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match *IOPad* $master] || $master in {sg13g2_buf_8 sg13g2_buf_16}} {
    continue
  }
  lappend weak_drivers [list $net $cell $master $slew $slack]
}

# The SRAM inputs allow 0.595 ns of slew at the slow corner, so a single-strength gate into a
# read or write enable breaks that limit from a shorter net
set sram_slew_ns 0.5
set weak_nets [lmap item $weak_drivers {get_full_name [lindex $item 0]}]
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $sram_slew_ns} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] in $weak_nets} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell   [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {$master in {sg13g2_buf_8 sg13g2_buf_16}} {
    continue
  }
  lappend weak_nets [get_full_name $net]
  lappend weak_drivers [list $net $cell $master $slew [get_property $driver slack_max]]
}

# A bank gate's enable crosses from its unit to the bank beside the root, and the gate's
# setup rises with the slew at GATE. Run 29 signed off -0.291 ns at a crossbar output gate
# whose sg13g2_nor2_2 drove that route at 0.563 ns of slew and took 0.311 ns of setup. Each
# enable whose driver passes 0.3 ns of slew with under 0.3 ns of slack gets the same buffer at
# its driver.
set enable_slew_ns  0.3
set enable_slack_ns 0.3
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_pin [get_pins [$inst getName]/GATE]
  set slack    [get_property $gate_pin slack_max]
  set net      [get_nets -of_objects $gate_pin]
  set driver   [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$slack eq "" || $slack >= $enable_slack_ns || [llength $driver] != 1 ||
      [get_full_name $net] in $weak_nets} {
    continue
  }
  set slew   [get_property $driver slew_max]
  set cell   [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {$slew eq "" || $slew < $enable_slew_ns || $master in {sg13g2_buf_8 sg13g2_buf_16}} {
    continue
  }
  lappend weak_nets [get_full_name $net]
  lappend weak_drivers [list $net $cell $master $slew $slack]
}

set out [open [stage_report eco weak_drivers.rpt] w]
set count 0
foreach item $weak_drivers {
  lassign $item net cell master slew slack
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set name long_net_[incr count]
  insert_buffer -buffer_cell $long_net_buffer -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  puts $out [format "%-16s %-48s %-20s slew %6.3f slack %s" $name [get_full_name $cell] $master $slew $slack]
}
close $out
puts "eco: $count weak drivers buffered"

# ----------------------------------------------------------------------------
# SRAM outputs
# ----------------------------------------------------------------------------

# The SRAM data outputs allow 0.064 pF in their Liberty, and a routed net to logic across a
# channel carries up to 0.086 pF at the maximum RC corner. Each output net past 0.056 pF there
# gets an sg13g2_buf_4 at the pin, so that the buffer drives the route. The margin covers the
# step from this session's extraction to sign-off's.
set sram_output_cap_pf 0.056
set sram_output_buffer sg13g2_buf_4
set net_report         $build/eco/sram_output_net.txt

set out [open [stage_report eco sram_outputs.rpt] w]
set count 0
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  report_net -corner slow -digits 5 [get_full_name $net] > $net_report
  set file [open $net_report]
  set text [read $file]
  close $file
  if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> cap]} {
    error "eco: no capacitance in the report of [get_full_name $net]"
  }
  if {$cap <= $sram_output_cap_pf} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set name sram_output_[incr count]
  insert_buffer -buffer_cell $sram_output_buffer -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  puts $out [format "%-16s %-44s %8.4f pF" $name [get_full_name $pin] $cap]
}
close $out
puts "eco: $count SRAM outputs buffered"

# ----------------------------------------------------------------------------
# Clock gates with late enables
# ----------------------------------------------------------------------------

# A gate's delay cells hang below it, in a chain from its output, and the others stand ahead
# of the branch's root. The route stage's diodes hang on some of those nets too and are passed
# over. Counted as loads, they hid the delay cell below u_split_tracker_a.u_mem_gate, whose
# branch then set the trim's target at 3.839 ns.
proc branch_delay_cells {kind root} {
  global antenna_diode
  set inst  [[ord::get_db_block] findInst $root]
  set cells {}
  if {$kind eq "gate"} {
    set net [[$inst findITerm GCLK] getNet]
    while {$net ne "NULL"} {
      set loads {}
      foreach net_iterm [$net getITerms] {
        if {[$net_iterm isInputSignal] && [[[$net_iterm getInst] getMaster] getName] ne $antenna_diode} {
          lappend loads [$net_iterm getInst]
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
  set input [$inst findITerm A]
  while {$input ne "NULL"} {
    set driver [driver_of $input]
    if {$driver eq "NULL" || ![string match clock_balance_* [$driver getName]] ||
        [string match clock_balance_drive_* [$driver getName]]} {
      break
    }
    lappend cells $driver
    set input [$driver findITerm A]
  }
  return $cells
}

# A bank gate takes its clock next to the root, about 1.7 ns ahead of the flops that launch
# its enable, and the crossbar's output gates decode their enables through over 6 ns of logic.
# Run 29 ended with -0.291 ns at one such gate after every sizing repair. Where an enable
# misses setup by more than 0.5 ns here, the largest delay cell below the gate moves ahead of
# its clock pin. The gate then takes its clock later by that cell's delay, and its branch keeps
# its arrival. A trial that left an sg13g2_buf_1 in the cell's place put that branch 0.47 ns
# later, past the insertion bound, so the cell leaves the chain, and its copy takes its legal
# place in the bank. All cells are inserted before the first resize, since insert_buffer stops
# with EST-0104 after replace_cell.
set late_enable_ns   -0.5
set delay_cell_order {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set out [open [stage_report eco gate_delays.rpt] w]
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
  foreach cell [branch_delay_cells gate $name] {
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

set count 0
foreach move $moves {
  lassign $move inst cell
  lassign [$cell getLocation] x y
  set delay_name clock_gate_delay_[incr count]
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
close $out
puts "eco: $count clock gate delay cells moved ahead of the gate"

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------

# The core clock's far ungated group holds 13 sinks, lockup latches and microframe timer bits
# spread over 1.3 mm, and the tree builder gives them two buffers. Run 29's sign-off found
# nine of their clock pins at up to 186.9 ps of slew at the typical corner, against 150 ps.
# Each far sink with a slow clock edge moves to a copy of its driver placed beside it and fed
# from the driver's own input, so that the sinks keep their depth in the tree while the long
# wire moves ahead of a buffer. Sinks within 300 um of each other share one copy.
set far_sink_slew_ns  0.20
set far_sink_um       600
set far_group_um      300

proc manhattan_um {a b} {
  expr {[ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]}
}

set out [open [stage_report eco far_sinks.rpt] w]
set count 0
foreach driver [$block getInsts] {
  if {![string match clkbuf_* [$driver getName]] || [$driver findITerm X] eq "NULL"} {
    continue
  }
  set net [[$driver findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] x y
  set origin [list $x $y]
  set sinks  {}
  set loads  0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      continue
    }
    incr loads
    set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set spot [[$iterm getInst] getLocation]
    set far  [manhattan_um $origin $spot]
    if {$slew ne "" && $slew > $far_sink_slew_ns && $far > $far_sink_um} {
      lappend sinks [list $iterm $spot $far $slew]
    }
  }
  if {[llength $sinks] == 0 || [llength $sinks] >= $loads} {
    continue
  }

  set groups {}
  foreach sink [lsort -real -decreasing -index 2 $sinks] {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {[manhattan_um [lindex $group 0 1] [lindex $sink 1]] <= $far_group_um} {
        lset groups $index [linsert $group end $sink]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $sink]
    }
  }

  set input [[$driver findITerm A] getNet]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1 0]
      incr sum_y [lindex $sink 1 1]
    }
    set name  clkbuf_far_[incr count]
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    set wire_net [odb::dbNet_create $block ${name}_net]
    $wire_net setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $wire_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $wire_net
      puts $out [format "%-24s %-48s from %-48s %6.0f um slew %6.3f" $name \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$driver getName] [lindex $sink 2] [lindex $sink 3]]
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED

    # The route stage's diodes beside a moved sink go with it
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
        continue
      }
      set spot [[$iterm getInst] getLocation]
      foreach sink $group {
        if {[manhattan_um [lindex $sink 1] $spot] <= $far_group_um} {
          $iterm disconnect
          $iterm connect $wire_net
          break
        }
      }
    }
  }

  # The driver's routed wire still reaches the sinks that left it
  foreach changed [list $net $input] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
}
close $out
puts "eco: $count far clock sink groups on a driver of their own"

# The new cells are legalized here, so that the clock sizing and the trim below read their
# wires from legal places. A trial placed a moved delay cell at its gate, and the legalization
# after the repair put it 94 um away in the crowded bank.
legalize_changed $snapshot

# ----------------------------------------------------------------------------
# Weak clock buffers
# ----------------------------------------------------------------------------

# The tree builder gives each cluster of sinks an sg13g2_buf_4 and each wire segment an
# sg13g2_buf_8, and a cluster of clock gates and SRAMs spans hundreds of um. Such buffers reach
# slews of 0.28 ns on the routed tree and make the branches below them the latest ones, past the
# insertion bound. A clock buffer whose output slew passes 0.15 ns at the slow corner takes the
# next size, ahead of the trim, which then balances the branches again. This runs only when the
# routed tree's latest sink is past the bound. Inside it, sizing would only speed up branches
# that have no delay cells for the trim to slow down again, which widened the skew to 0.78 ns.
set clock_slew_ns      0.15
set clock_sizes        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set insertion_bound_ns 3.50

set core_latest 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e20} {
    set core_latest [expr {max($core_latest, $arrival)}]
  }
}
set size_clock_buffers [expr {$core_latest > $insertion_bound_ns}]

set out [open [stage_report eco clock_sizing.rpt] w]
puts $out [format "latest core sink %.3f ns, bound %.3f ns" $core_latest $insertion_bound_ns]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {!$size_clock_buffers || ![string match clkbuf_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set index  [lsearch -exact $clock_sizes $master]
  if {$index < 0 || $index == [llength $clock_sizes] - 1} {
    continue
  }
  set slew [get_property [get_pins $name/X] slew_max]
  if {$slew eq "" || $slew <= $clock_slew_ns} {
    continue
  }
  replace_cell [get_cells $name] [lindex $clock_sizes [expr {$index + 1}]]
  puts $out [format "%-64s %-14s to %-14s slew %6.3f" $name $master [lindex $clock_sizes [expr {$index + 1}]] $slew]
  incr count
}
close $out
puts "eco: $count clock buffers sized up"

# ----------------------------------------------------------------------------
# Clock branch trim
# ----------------------------------------------------------------------------

# The tree stage balanced the core clock's branches on placement estimates, and the routed
# clock wires spread the branch means by up to 0.67 ns at the slow corner. The delay cells
# ahead of each branch are resized here, one step at a time, until the branch mean lies within
# the window around the target. The target stays 0.2 ns under the specification's insertion
# bound of 3.5 ns, which leaves the spread inside a branch and the rerouted cells their margin,
# or lower where the routed tree allows.
# A branch of a few hundred sinks spreads by up to 0.3 ns, so a branch whose latest sink passes
# 3.45 ns also steps down, as far as the window's lower edge allows.
set trim_target_ns    3.30
set trim_above_ns     0.08
set trim_below_ns     0.20
set trim_latest_ns    3.45
set trim_sizes        $delay_cell_order

proc pins_latest {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc pins_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc trim_branches {clock file} {
  global clock_branch trim_target_ns trim_above_ns trim_below_ns trim_latest_ns trim_sizes
  set out  [open $file w]
  clock_branches $clock

  # A branch without delay cells cannot move, so the target comes down to the latest of those
  # where the routed tree lies well below the bound
  set fixed 0.0
  foreach key [array names clock_branch] {
    lassign [split $key ,] kind root
    if {[llength [branch_delay_cells $kind $root]] == 0} {
      set fixed [expr {max($fixed, [branch_mean $clock_branch($key)])}]
    }
  }
  set target [expr {$fixed > 0.0 ? min($trim_target_ns, $fixed) : $trim_target_ns}]
  set high   [expr {$target + $trim_above_ns}]
  set low    [expr {$target - $trim_below_ns}]
  puts $out [format "target %.3f ns, the latest branch without delay cells %.3f ns" $target $fixed]
  set swaps 0
  foreach key [lsort [array names clock_branch]] {
    lassign [split $key ,] kind root
    set pins {}
    foreach sink $clock_branch($key) {
      set iterm [lindex $sink 0]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set mean   [pins_mean $pins]
    set latest [pins_latest $pins]
    if {$mean > $high || $latest > $trim_latest_ns} {
      set step -1
    } elseif {$mean < $low} {
      set step 1
    } else {
      continue
    }
    set start  $mean
    set first  $latest
    set cells  [branch_delay_cells $kind $root]
    set before [lmap cell $cells {[$cell getMaster] getName}]

    # A step that would carry the mean past the far side of the window is taken back
    set moved 1
    while {$moved && ($step < 0 ? ($mean > $high || $latest > $trim_latest_ns) : $mean < $low)} {
      set moved 0
      foreach cell $cells {
        set master [[$cell getMaster] getName]
        set index  [lsearch -exact $trim_sizes $master]
        set next   [expr {$index + $step}]
        if {$index < 0 || $next < 0 || $next >= [llength $trim_sizes]} {
          continue
        }
        replace_cell [get_cells [$cell getName]] [lindex $trim_sizes $next]
        set now [pins_mean $pins]
        if {($step < 0 && $now < $low) || ($step > 0 && $now > $high)} {
          replace_cell [get_cells [$cell getName]] $master
          continue
        }
        set mean   $now
        set latest [pins_latest $pins]
        set moved  1
        incr swaps
        if {$step < 0 ? ($mean <= $high && $latest <= $trim_latest_ns) : $mean >= $low} {
          break
        }
      }
    }
    puts $out [format "%-5s %-72s sinks %5d mean %6.3f to %6.3f  latest %6.3f to %6.3f  %s to %s" $kind $root \
      [llength $pins] $start $mean $first $latest $before [lmap cell $cells {[$cell getMaster] getName}]]
  }
  puts $out "$swaps cells resized"
  close $out
  puts "eco: $swaps clock delay cells resized"
}

trim_branches clk_core [stage_report eco clock_trim.rpt]
clock_summary [stage_report eco clocks_trim.rpt]
timing_summary [stage_report eco timing_trim.rpt]

# Extraction moves the clock gates' enable paths most, since the gates take their clock
# high in the tree. The ULPI data inputs stay short by the board driver's delay into their
# 10 pF load, which no repair inside the chip can win back, so they are left out of this
# session's setup repair and timed again right after it. Pin swaps and cloned gates move
# loads between nets without a new or moved cell, which the rerouting below would not find.
# Rebuffering and buffer removal read global routes that the routed database lacks and stop
# the session (RSZ-0074, or signal 11 in makeBufferedNetGroute), so setup is repaired by
# sizing alone. Its margin covers the step from the placement estimates of the changed nets to
# their extraction after the route. That step left a path at -0.021 ns without a margin, and one
# repaired to +0.067 ns at -0.003 ns with a margin of 0.05 ns.
set eco_setup_margin 0.10
set board_driven     [get_ports ulpi_*_data*]
set_false_path -setup -from $board_driven
repair_timing -setup -setup_margin $eco_setup_margin -max_iterations 400 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
unset_path_exceptions -setup -from $board_driven

# The margin covers what remains between this session's parasitics and sign-off's
set eco_hold_margin 0.05

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -verbose
set_case_analysis 0 [get_ports scan_en]
puts "eco: [place_sram_hold_buffers $snapshot] hold buffers moved beside their SRAM pins"
legalize_changed $snapshot
puts "eco: [destroy_changed_wires $snapshot] cells new, resized or moved"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The shift repair follows on this placement, and the one route of both repairs comes after
# it, so that the shift repair's legalization cannot move the functional repair's routes
save_stage eco

# Changed nets read the repair's placement estimates here, and all others the route's extraction
timing_summary [stage_report eco timing.rpt]
clock_summary  [stage_report eco clocks.rpt]

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > [stage_report eco setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > [stage_report eco hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report eco electrical.rpt]
report_design_area > [stage_report eco area.rpt]
