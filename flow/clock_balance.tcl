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

# The driver that cts.tcl puts ahead of the core clock's ungated sinks
set clock_group_pattern clock_ungated*

# The root of a sink is the first clock gate or branch driver above it, else the cell driving
# its clock net
proc clock_branch_root {iterm} {
  global clock_group_pattern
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
    if {[string match $clock_group_pattern [$inst getName]]} {
      return [list group $inst]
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
# and reads the arrivals again, since a cell's delay depends on the load it drives.
proc balance_clock {clock stages file} {
  global clock_branch balance_delay_cell
  set out [open $file w]
  estimate_parasitics -placement
  clock_branches $clock
  set target 0.0
  set latest ""
  foreach key [array names clock_branch] {
    if {[branch_mean $clock_branch($key)] > $target} {
      set target [branch_mean $clock_branch($key)]
      set latest $key
    }
  }
  puts $out [format "target %.3f ns, the mean of %s with %d sinks" $target $latest [llength $clock_branch($latest)]]
  set round 0
  foreach stage $stages {
    lassign $stage balance_delay_cell step_ns
    incr round
    set inserted 0
    foreach key [lsort [array names clock_branch]] {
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
