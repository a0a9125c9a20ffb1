# ----------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by location after placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

open_stage repair
set block [ord::get_db_block]
set db    [ord::get_db]

set_dont_use $dont_use_cells

proc net_of {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "stitch: no instance $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Each domain is named after the net at its root, the core clock pad or a ULPI test mux
set core_root     [net_of u_pad_clk.u_cell p2c]
set domain_order  $scan_domain_order

# Bus bits in instance names keep their escape in the database
set mux_name      {u_core.u_clock_reset.g_ulpi_clock\[%d\].u_mux.u_cell}
array set domain_root [list core $core_root]
foreach port {ua ub d1 d2 d3} index {0 1 2 3 4} {
  set domain_root($port) [net_of [format $mux_name $index] X]
}
foreach domain $domain_order {
  set root_domain([$domain_root($domain) getName]) $domain
}

# Walk back from a clock pin through buffers, inverters and clock gates to a domain root
proc clock_domain {net} {
  global root_domain domain_cache
  set path {}
  while {1} {
    set name [$net getName]
    if {[info exists domain_cache($name)]} {
      set domain $domain_cache($name)
      break
    }
    if {[info exists root_domain($name)]} {
      set domain $root_domain($name)
      break
    }
    lappend path $name
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "stitch: clock net $name has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp* -
      sg13g2_lgcp*  { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf*   -
      sg13g2_inv*   { set net [[$inst findITerm A] getNet] }
      default       { error "stitch: clock net $name driven by $master" }
    }
  }
  foreach name $path {
    set domain_cache($name) $domain
  }
  return $domain
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach domain $domain_order {
  set members($domain) {}
}
foreach flop $flops {
  lappend members([clock_domain [[$flop findITerm CLK] getNet]]) $flop
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

set chain_count $scan_chain_count
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_length($chain) 0
}

# Each domain is cut into one slice a chain along its longer side. The larger slices go
# to the chains that are shortest so far, which keeps the four chains within a few flops.
proc slices {domain} {
  global members chain_count chain_length
  set points {}
  set xs {}
  set ys {}
  foreach flop $members($domain) {
    lassign [center $flop] x y
    lappend points [list $flop $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]

  set count [llength $points]
  set base  [expr {$count / $chain_count}]
  set extra [expr {$count % $chain_count}]
  set order {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend order [list $chain $chain_length($chain)]
  }
  set order [lsort -integer -index 1 $order]
  for {set rank 0} {$rank < $chain_count} {incr rank} {
    set size([lindex $order $rank 0]) [expr {$base + ($rank < $extra ? 1 : 0)}]
  }

  set start 0
  set result {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {$start + $size($chain) - 1}]
    lappend result [lrange $points $start $end]
    incr chain_length($chain) $size($chain)
    set start [expr {$end + 1}]
  }
  return $result
}

# Nearest neighbour order from a start point through one slice
proc nearest_order {points x y} {
  set order {}
  while {[llength $points] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend order [lindex $point 0]
    set x [lindex $point 1]
    set y [lindex $point 2]
  }
  return $order
}

foreach domain $domain_order {
  set domain_slices($domain) [slices $domain]
}

# Scan in and scan out pads
set scan_in_cell   {u_pads_d1.g_data\[%d\].u_data.g_30ma.u_cell}
set scan_out_pad   {u_pads_d2.g_data\[%d\].u_data.g_30ma.u_cell}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst [format $scan_in_cell $chain]]
  lassign [center $pad] x y
  set chain_flops($chain) {}
  foreach domain $domain_order {
    set order [nearest_order [lindex $domain_slices($domain) $chain] $x $y]
    if {[llength $order] == 0} {
      continue
    }
    lassign [center [lindex $order end]] x y
    lappend chain_flops($chain) [list $domain $order]
  }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A slice ending on a synchronizer stage would carry an unsynchronized value to the pad or
# into the next domain's lockup latch, which the latch's data pin does in functional mode too.
# The last plain flop of each slice is therefore moved to its end.
set synchronizer_pattern {*stage[12]_reg*}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  for {set segment 0} {$segment < [llength $chain_flops($chain)]} {incr segment} {
    lassign [lindex $chain_flops($chain) $segment] domain order
    set last [expr {[llength $order] - 1}]
    if {![string match $synchronizer_pattern [[lindex $order $last] getName]]} {
      continue
    }
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $synchronizer_pattern [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "stitch: the $domain slice of chain $chain holds synchronizers only"
    }
    set plain [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $plain]]
    lset chain_flops($chain) $segment [list $domain $order]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set latch_master  [$db findMaster $lockup_latch]
set tie_master    [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster $scan_out_buffer]
set scan_enable   [net_of u_pad_scan_en.u_cell p2c]

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The floorplan's tie fanout repair renames each tie cell after its load, so the tie of a
# scan out pin is found in the fan-in of the pad's output pin, a few cells deep
proc scan_out_tie {pad_name} {
  global block
  set nets [list [[[$block findInst $pad_name] findITerm c2p] getNet]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set inputs {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_tielo [[$inst getMaster] getName]]} {
          return $inst
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set nets $inputs
  }
  error "stitch: no tie cell behind $pad_name"
}

set latch_count 0
set chain_file [open [stage_report stitch chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [net_of [format $scan_in_cell $chain] p2c]
  set previous_domain ""
  set lockup 0
  foreach segment $chain_flops($chain) {
    lassign $segment domain order

    # Lockup latch on the inverted phase of the domain just left
    if {$previous_domain ne ""} {
      incr lockup
      set name  scan_chain${chain}_lockup$lockup
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      set x [[$last_flop getBBox] xMin]
      set y [[$last_flop getBBox] yMin]
      place_at $latch $x $y
      place_at $tie   $x $y
      [$tie findITerm L_HI] connect $tie_net
      connect $latch RESET_B $tie_net
      connect $latch D       $previous
      connect $latch GATE_N  $domain_root($previous_domain)
      set previous [output_net $latch Q]
      puts $chain_file "$chain lockup $name"
      incr latch_count
    }

    foreach flop $order {
      connect $flop SCD $previous
      connect $flop SCE $scan_enable
      set previous [output_net $flop Q]
      puts $chain_file "$chain $domain [$flop getName]"
      set last_flop $flop
    }
    set previous_domain $domain
  }

  # The tie cell of the scan out pin gives way to a buffer from the chain's last flop
  set tie [scan_out_tie [format $scan_out_pad $chain]]
  set scan_out [[$tie findITerm L_LO] getNet]
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block $buffer_master scan_chain${chain}_out]
  place_at $buffer [[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
  connect $buffer A $previous
  connect $buffer X $scan_out
}
close $chain_file

global_connect

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report [open [stage_report stitch chains.rpt] w]
puts $report [format "%-8s %8s %8s  %s" chain flops lockups "domains in order"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length  0
  set domains {}
  foreach segment $chain_flops($chain) {
    lassign $segment domain order
    incr length [llength $order]
    lappend domains "$domain:[llength $order]"
  }
  puts $report [format "%-8d %8d %8d  %s" $chain $length [expr {[llength $domains] - 1}] $domains]
}
set total 0
foreach domain $domain_order {
  incr total [llength $members($domain)]
}
puts $report [format "%-8s %8d %8d" total $total $latch_count]
puts $report ""
puts $report [format "%-8s %8s" domain flops]
foreach domain $domain_order {
  puts $report [format "%-8s %8d" $domain [llength $members($domain)]]
}
close $report
puts [exec cat [stage_report stitch chains.rpt]]

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

# The enable now reaches every scan flop and the chains cross the die between domains.
# The mode pins are released for electrical repair, as in the repair stage.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

repair_design -verbose

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report stitch electrical.rpt]
report_design_area > [stage_report stitch area.rpt]
report_design_area

save_stage stitch
