# ----------------------------------------------------------------------------
# clock_balance.tcl
# Delay insertion that balances the core clock's branches
# ----------------------------------------------------------------------------

# The tree builder balances each clock gate's subtree on its own and places the gates as
# sinks of the root tree, so whole branches arrive apart by more than a nanosecond. Each
# branch here is one clock gate's subtree or the sinks of one leaf buffer outside every gate,
# and an early branch gets delay cells ahead of its root until its mean arrival meets the
# latest branches. Arrivals are the slow corner's late arrivals at the sink clock pins.

# ----------------------------------------------------------------------------
# Branches of a clock
# ----------------------------------------------------------------------------

# The drivers that cts.tcl puts ahead of the core clock's ungated sinks and ahead of the
# sinks beside their gate, each a branch of its own
set clock_group_patterns {clock_ungated* clock_local*}
set clock_local_pattern  clock_local*

# The root of a sink is the first clock gate or branch driver above it, else the cell driving
# its clock net
proc clock_branch_root {iterm} {
  global clock_group_patterns
  set net [$iterm getNet]
  set leaf ""
  while {$net ne "NULL"} {
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$leaf eq ""} {
      set leaf $inst
    }
    if {[string match *slgcp* $master]} {
      return [list gate $inst]
    }
    foreach pattern $clock_group_patterns {
      if {[string match $pattern [$inst getName]]} {
        return [list group $inst]
      }
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list leaf $leaf]
}

proc clock_branches {clock} {
  global clock_branch
  array unset clock_branch
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_clocks {}
    foreach pin_clock [get_property $pin clocks] {
      lappend pin_clocks [get_name $pin_clock]
    }
    if {[lsearch -exact $pin_clocks $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [clock_branch_root $iterm] kind root
    if {$root eq ""} {
      continue
    }
    lappend clock_branch($kind,[$root getName]) [list $iterm $arrival]
  }
}

proc branch_mean {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [lindex $sink 1]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# ----------------------------------------------------------------------------
# Delay insertion
# ----------------------------------------------------------------------------

proc driver_of {iterm} {
  foreach net_iterm [[$iterm getNet] getITerms] {
    if {[$net_iterm isOutputSignal]} {
      return [$net_iterm getInst]
    }
  }
  return NULL
}

# A gate's branch is delayed below the gate, so that its delay cells stop with it in idle.
# The cells go ahead of the single pin that the gate drives, its driver in the bank, or ahead
# of a buffer of their own that takes over the gate's loads. A branch driver's branch is delayed at the driver's input.
# A leaf buffer's branch is delayed at the buffer's input, unless that net also feeds a gate or
# a mixed load, where a buffer of its own takes over the leaf's sinks so that the delay cells
# drive one pin each.
proc delay_branch {kind root sinks cells} {
  global balance_delay_cell balance_drive_cell balance_count
  set block [ord::get_db_block]
  set inst  [$block findInst $root]
  if {$kind eq "gate"} {
    set loads {}
    foreach net_iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$net_iterm isInputSignal]} {
        lappend loads $net_iterm
      }
    }
    if {[llength $loads] == 1} {
      set target [lindex $loads 0]
    } else {
      set name clock_balance_drive_[incr balance_count]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $balance_drive_cell \
        -load_pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      set target [[driver_of [lindex $loads 0]] findITerm A]
    }
  } elseif {$kind eq "group"} {
    set target [$inst findITerm A]
  } else {
    set target [$inst findITerm A]
    if {$target eq "NULL"} {
      return 0
    }
    set load_pins {}
    foreach sink $sinks {
      lappend load_pins [get_pins [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]]
    }
    set shared 0
    foreach net_iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$net_iterm isInputSignal] && [lsearch -exact [lmap sink $sinks {lindex $sink 0}] $net_iterm] < 0} {
        set shared 1
      }
    }
    if {$shared} {
      set name clock_balance_drive_[incr balance_count]
      insert_buffer -buffer_cell $balance_drive_cell -load_pins $load_pins -buffer_name $name -net_name ${name}_net
      set target [[driver_of [lindex [lindex $sinks 0] 0]] findITerm A]
    }
  }
  lassign [[$target getInst] getLocation] x y
  for {set i 0} {$i < $cells} {incr i} {
    set name clock_balance_[incr balance_count]
    set pin  [get_pins [[$target getInst] getName]/[[$target getMTerm] getName]]
    insert_buffer -buffer_cell $balance_delay_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
  }
  return $cells
}

# The target is the latest branch's mean arrival. Each round inserts as many cells of one kind
# as fit below the target without passing it, from the longest delay cell to a small buffer,
# and reads the arrivals again, since a cell's delay depends on the load it drives. A driver
# of the sinks beside a gate hangs below that gate's delay cells, so those branches are
# balanced in a phase of their own after every other branch, which would otherwise give
# them the gate's delay twice in one round.
proc is_local_branch {key} {
  global clock_local_pattern
  string match $clock_local_pattern [lindex [split $key ,] 1]
}

proc balance_clock {clock stages file {phase main}} {
  global clock_branch balance_delay_cell
  set out [open $file w]
  estimate_parasitics -placement
  clock_branches $clock
  set target 0.0
  set latest ""
  foreach key [array names clock_branch] {
    if {![is_local_branch $key] && [branch_mean $clock_branch($key)] > $target} {
      set target [branch_mean $clock_branch($key)]
      set latest $key
    }
  }
  puts $out [format "target %.3f ns, the mean of %s with %d sinks, %s branches" $target $latest \
    [llength $clock_branch($latest)] $phase]
  set round 0
  foreach stage $stages {
    lassign $stage balance_delay_cell step_ns
    incr round
    set inserted 0
    foreach key [lsort [array names clock_branch]] {
      if {[is_local_branch $key] != ($phase eq "local")} {
        continue
      }
      lassign [split $key ,] kind root
      set mean  [branch_mean $clock_branch($key)]
      set cells [expr {int(($target - $mean) / $step_ns)}]
      if {$cells > 0} {
        puts $out [format "round %d %-20s %-5s %-72s sinks %5d mean %6.3f cells %2d" $round \
          $balance_delay_cell $kind $root [llength $clock_branch($key)] $mean $cells]
        incr inserted [delay_branch $kind $root $clock_branch($key) $cells]
      }
    }
    puts $out "round $round: $inserted cells of $balance_delay_cell"

    # Cells inserted at one spot spread out when legalized, which added up to 0.75 ns to a
    # chain in the gate bank, so each round reads the arrivals of legal positions
    detailed_placement
    estimate_parasitics -placement
    clock_branches $clock
  }
  close $out
}

# ----------------------------------------------------------------------------
# Routed trim
# ----------------------------------------------------------------------------

# The tree stage balances the branches on placement estimates, and the routed clock wires
# spread the branch means by up to 0.67 ns at the slow corner. On the routed chip the delay
# cells ahead of each branch are resized, one step at a time, until the branch mean lies within
# a window around the target. The target stays 0.2 ns under the specification's insertion
# bound of 3.5 ns, which leaves the spread inside a branch and the rerouted cells their margin,
# or lower where the routed tree allows. A branch of a few hundred sinks spreads by up to
# 0.3 ns, so a branch whose latest sink passes 3.45 ns also steps down, as far as the window's
# lower edge allows, and one whose earliest sink lies 0.3 ns under the target steps up, as far
# as its upper edge allows.
set delay_cell_order  {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set trim_target_ns    3.30
set trim_above_ns     0.08
set trim_below_ns     0.20
set trim_latest_ns    3.45
set trim_earliest_ns  0.30
set trim_sizes        $delay_cell_order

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

# A branch without delay cells cannot move, so the target comes down to the latest of those
# where the routed tree lies well below the bound
proc trim_target {} {
  global clock_branch trim_target_ns
  set fixed 0.0
  foreach key [array names clock_branch] {
    lassign [split $key ,] kind root
    if {[llength [branch_delay_cells $kind $root]] == 0} {
      set fixed [expr {max($fixed, [branch_mean $clock_branch($key)])}]
    }
  }
  return [list [expr {$fixed > 0.0 ? min($trim_target_ns, $fixed) : $trim_target_ns}] $fixed]
}

proc pins_latest {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc pins_earliest {pins} {
  set earliest 1e30
  foreach pin $pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  return $earliest
}

proc pins_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A second trim keeps the tree that the first one balanced and corrects only branches that
# have drifted, so its target is the mean over all sinks, with a window as wide on each side
proc trim_window {second} {
  global clock_branch trim_above_ns trim_below_ns trim_target_ns
  lassign [trim_target] target fixed
  set above $trim_above_ns
  set below $trim_below_ns
  if {$second} {
    set sum   0.0
    set count 0
    foreach key [array names clock_branch] {
      foreach sink $clock_branch($key) {
        set sum [expr {$sum + [lindex $sink 1]}]
        incr count
      }
    }
    set target [expr {min($trim_target_ns, $sum / $count)}]
    set above  [expr {($trim_above_ns + $trim_below_ns) / 2.0}]
    set below  $above
  }
  return [list $target [expr {$target - $below}] [expr {$target + $above}] $fixed]
}

# The trim resizes only the delay cells that a branch already has. An early branch without
# cells first gets them as the tree stage inserts them, and a late branch that resizing cannot
# bring into the window loses its longest cells, each worth its delay into one clock pin at the
# slow corner. Both come before the first resize, since insert_buffer stops with EST-0104 after
# replace_cell.
array set delay_cell_ns {
  sg13g2_buf_1          0.18
  sg13g2_dlygate4sd1_1  0.28
  sg13g2_dlygate4sd2_1  0.36
  sg13g2_dlygate4sd3_1  0.66
}

proc remove_delay_cell {cell} {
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
  return $input
}

proc reach_branches {clock file {second 0}} {
  global clock_branch balance_stages balance_delay_cell delay_cell_ns reach_merged_nets
  set out [open $file w]
  clock_branches $clock
  lassign [trim_window $second] target low high fixed
  puts $out [format "target %.3f ns, window %.3f to %.3f ns, the latest branch without delay cells %.3f ns" \
    $target $low $high $fixed]
  set smallest  $delay_cell_ns(sg13g2_buf_1)
  set inserted  0
  set removed   0
  set additions {}
  set removals  {}
  foreach key [lsort [array names clock_branch]] {
    lassign [split $key ,] kind root
    set mean  [branch_mean $clock_branch($key)]
    set cells [branch_delay_cells $kind $root]
    if {[llength $cells] == 0 && $mean < $low} {
      set remaining [expr {$target - $mean}]
      set added {}
      foreach stage $balance_stages {
        lassign $stage cell step_ns
        set count [expr {int($remaining / $step_ns)}]
        if {$count > 0} {
          lappend additions [list $kind $root $clock_branch($key) $cell $count]
          lappend added "$count $cell"
          set remaining [expr {$remaining - $count * $step_ns}]
        }
      }
      puts $out [format "%-5s %-72s sinks %5d mean %6.3f  add %s" $kind $root [llength $clock_branch($key)] \
        $mean [join $added ", "]]
      continue
    }
    if {[llength $cells] == 0 || $mean <= $high} {
      continue
    }
    set ranked {}
    foreach cell $cells {
      lappend ranked [list $cell $delay_cell_ns([[$cell getMaster] getName])]
    }
    set ranked      [lsort -real -decreasing -index 1 $ranked]
    set recoverable 0.0
    foreach item $ranked {
      set recoverable [expr {$recoverable + [lindex $item 1] - $smallest}]
    }
    set expected $mean
    set gone     {}
    while {[llength $ranked] > 0 && $expected - $recoverable > $high} {
      lassign [lindex $ranked 0] cell delay
      set ranked      [lrange $ranked 1 end]
      set recoverable [expr {$recoverable - ($delay - $smallest)}]
      set expected    [expr {$expected - $delay}]
      lappend gone $cell
    }
    if {[llength $gone] > 0} {
      lappend removals {*}$gone
      puts $out [format "%-5s %-72s sinks %5d mean %6.3f  remove %s" $kind $root [llength $clock_branch($key)] \
        $mean [join [lmap cell $gone {[$cell getMaster] getName}] ", "]]
    }
  }

  # Insertions come first, since a netlist edit outside the resizer leaves parasitics that
  # its next insertion refuses (EST-0104) while the incremental route is open
  foreach addition $additions {
    lassign $addition kind root sinks balance_delay_cell count
    incr inserted [delay_branch $kind $root $sinks $count]
  }
  # A merged net keeps the extraction of its old wire, which it no longer has, so it takes a
  # placement estimate
  # Two cells of one chain merge their nets in turn, so the merged nets are looked up by name
  # once all are gone
  set merged {}
  foreach cell $removals {
    lappend merged [[remove_delay_cell $cell] getName]
    incr removed
  }
  set block [ord::get_db_block]
  set reach_merged_nets {}
  foreach name [lsort -unique $merged] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend reach_merged_nets $net
      est::estimate_parasitic_net [get_nets $name]
    }
  }
  puts $out "$inserted delay cells added, $removed removed"
  close $out
  return [list $inserted $removed]
}

# The shift repair's route lengthened short clock nets in the bank many times over, and a branch
# behind such a net reads late for a reason that its delay cells do not hold. Each net from a
# gate through its delay cells, or ahead of a driver's delay cells, that carries more than the
# given capacitance at the slow corner loses its wires and takes a placement estimate. One of its
# pins is connected again, so that the incremental route takes the net as changed.
proc detoured_clock_nets {clock limit_pf file} {
  global clock_branch detoured_nets
  set out   [open $file w]
  set scene [sta::cmd_scene]
  set block [ord::get_db_block]
  clock_branches $clock
  set nets {}
  foreach key [lsort [array names clock_branch]] {
    lassign [split $key ,] kind root
    set cells [branch_delay_cells $kind $root]
    if {[llength $cells] == 0} {
      continue
    }
    if {$kind eq "gate"} {
      lappend nets [[[$block findInst $root] findITerm GCLK] getNet]
      foreach cell $cells {
        lappend nets [[$cell findITerm X] getNet]
      }
    } else {
      # The farthest cell's input is the tree's own net above the branch
      lappend nets [[[$block findInst $root] findITerm A] getNet]
      foreach cell [lrange $cells 0 end-1] {
        lappend nets [[$cell findITerm A] getNet]
      }
    }
  }
  set count 0
  set detoured_nets {}
  foreach net [lsort -unique $nets] {
    set name [$net getName]
    set cap  [sta::capacitance_sta_ui [sta::Net_capacitance [get_nets $name] $scene max]]
    if {$cap <= $limit_pf} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    est::estimate_parasitic_net [get_nets $name]
    lappend detoured_nets $name
    puts $out [format "%-64s %8.4f pF" $name $cap]
    incr count
  }
  puts $out "$count nets over $limit_pf pF"
  close $out
  return $count
}

proc trim_branches {clock file {second 0}} {
  global clock_branch trim_latest_ns trim_earliest_ns trim_sizes
  set out  [open $file w]
  clock_branches $clock

  lassign [trim_window $second] target low high fixed
  set floor  [expr {$target - $trim_earliest_ns}]
  puts $out [format "target %.3f ns, window %.3f to %.3f ns, the latest branch without delay cells %.3f ns" \
    $target $low $high $fixed]
  set swaps 0
  foreach key [lsort [array names clock_branch]] {
    lassign [split $key ,] kind root
    set pins {}
    foreach sink $clock_branch($key) {
      set iterm [lindex $sink 0]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set mean     [pins_mean $pins]
    set latest   [pins_latest $pins]
    set earliest [pins_earliest $pins]
    if {$mean > $high || $latest > $trim_latest_ns} {
      set step -1
    } elseif {$mean < $low || $earliest < $floor} {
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
    while {$moved && ($step < 0 ? ($mean > $high || $latest > $trim_latest_ns) : ($mean < $low || $earliest < $floor))} {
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
        if {($step < 0 && $now < $low) || ($step > 0 && ($now > $high || [pins_latest $pins] > $trim_latest_ns))} {
          replace_cell [get_cells [$cell getName]] $master
          continue
        }
        set mean     $now
        set latest   [pins_latest $pins]
        set earliest [pins_earliest $pins]
        set moved    1
        incr swaps
        if {$step < 0 ? ($mean <= $high && $latest <= $trim_latest_ns) : ($mean >= $low && $earliest >= $floor)} {
          break
        }
      }
    }
    puts $out [format "%-5s %-72s sinks %5d mean %6.3f to %6.3f  latest %6.3f to %6.3f  %s to %s" $kind $root \
      [llength $pins] $start $mean $first $latest $before [lmap cell $cells {[$cell getMaster] getName}]]
  }
  puts $out "$swaps cells resized"
  close $out
  return $swaps
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The branch means count flops and latches only. An SRAM clock pin that arrives more than
# the given margin ahead of its clock's target takes delay cells ahead of the pin alone, below
# its gate, longest first, as far as fits under the margin.
proc balance_macro_pins {clock stages early file} {
  global clock_branch balance_delay_cell balance_count
  set out [open $file w]
  estimate_parasitics -placement
  clock_branches $clock
  set target 0.0
  foreach key [array names clock_branch] {
    set target [expr {max($target, [branch_mean $clock_branch($key)])}]
  }
  puts $out [format "target %.3f ns, SRAM clock pins from %.3f ns" $target [expr {$target - $early}]]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set iterm [$inst findITerm A_CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set pin   [get_pins [$inst getName]/A_CLK]
      set start [get_property $pin arrival_max_rise]
      set cells {}
      foreach stage $stages {
        lassign $stage balance_delay_cell step_ns
        while {[get_property $pin arrival_max_rise] + $step_ns < $target - $early} {
          set name clock_balance_[incr balance_count]
          set box [$iterm getBBox]
          set x   [expr {([$box xMin] + [$box xMax]) / 2}]
          set y   [$box yMin]
          insert_buffer -buffer_cell $balance_delay_cell -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
          estimate_parasitics -placement
          lappend cells $balance_delay_cell
        }
      }
      puts $out [format "%-56s %6.3f to %6.3f ns  %s" [get_full_name $pin] $start \
        [get_property $pin arrival_max_rise] $cells]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  close $out
}

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# The tree builder leaves some branching buffers with 16 loads, while Liberty allows 8 on
# every net, clocks too. Such a net's loads are split by location into groups of 8, each
# behind a buffer of its own.
proc split_clock_fanout {pattern cell limit} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach net_iterm [[$output getNet] getITerms] {
      if {[$net_iterm isInputSignal]} {
        lassign [[$net_iterm getInst] getLocation] x y
        lappend loads [list $net_iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set pins {}
      foreach load [lrange $loads $first [expr {$first + $limit - 1}]] {
        set iterm [lindex $load 0]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set name clock_split_[incr count]
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net
    }
  }
  return $count
}
