# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets held on the placed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/repair/repair.odb"}]
read_db $database

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlap {a b} {
  expr {min([$a xMax], [lindex $b 2]) > max([$a xMin], [lindex $b 0]) &&
        min([$a yMax], [lindex $b 3]) > max([$a yMin], [lindex $b 1])}
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK"} {
    lappend macros $inst
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] &&
            ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target      [expr {100.0 * $target_utilization}]
verdict [expr {abs($utilization - $target) <= 3.0}] \
  [format "utilization %.1f %% of the core (cells %.0f um2, macros %.0f um2), target %.0f +-3" \
    $utilization $cell_area $macro_area $target]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid  [$tech getManufacturingGrid]
set halo  [expr {round($macro_halo * $dbu)}]
set rows  [$block getRows]

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]

  verdict [expr {[$inst getOrient] in {R0 MX}}] "$name orientation [$inst getOrient]"

  set on_grid 1
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      set on_grid 0
    }
  }
  verdict $on_grid "$name on the [um $grid] um grid at ([um [$box xMin]], [um [$box yMin]])"

  # The halo holds no row and no cell
  set keep_out [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
                     [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  set rows_inside 0
  foreach row $rows {
    if {[overlap [$row getBBox] $keep_out]} {
      incr rows_inside
    }
  }
  set cells_inside 0
  foreach cell $cells {
    if {[overlap [$cell getBBox] $keep_out]} {
      incr cells_inside
    }
  }
  verdict [expr {$rows_inside == 0 && $cells_inside == 0}] \
    "$name halo of $macro_halo um holds $rows_inside rows and $cells_inside cells"
}

set closest 1e30
set closest_pair {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
    set gap_y [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
    set distance [um [expr {hypot($gap_x, $gap_y)}]]
    if {$distance < $closest} {
      set closest $distance
      set closest_pair [list [[lindex $macros $i] getName] [[lindex $macros $j] getName]]
    }
  }
}
verdict [expr {$closest >= $macro_gap}] \
  [format "closest macros %.2f um apart (%s), at least %d" $closest [join $closest_pair " and "] $macro_gap]

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

set die_box [$block getDieArea]
set bondpads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == $bondpad_cell} {
    incr bondpads
  }
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set wrapper [regsub {(\.g_\w+)?\.u_cell$} [string map {\\ {}} [$inst getName]] {}]
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [lsort -real -index 1 [list \
    [list south [expr {$y - [$die_box yMin]}]] [list north [expr {[$die_box yMax] - $y}]] \
    [list west  [expr {$x - [$die_box xMin]}]] [list east  [expr {[$die_box xMax] - $x}]]]]
  set side [lindex $edge 0 0]
  set along [expr {$side in {south north} ? $x : $y}]
  lappend placed_on($side) [list $wrapper $along]
}

set pad_total 0
foreach side {south east north west} {
  set expected [set pads_$side]
  set found    {}
  if {[info exists placed_on($side)]} {
    set found [lmap entry [lsort -integer -index 1 $placed_on($side)] {lindex $entry 0}]
  }
  incr pad_total [llength $found]
  set first_difference ""
  for {set i 0} {$i < max([llength $expected], [llength $found])} {incr i} {
    if {[lindex $expected $i] != [lindex $found $i]} {
      set first_difference " first difference at position [expr {$i + 1}]: [lindex $found $i] in place of [lindex $expected $i]"
      break
    }
  }
  verdict [expr {$first_difference == ""}] \
    "$side side holds [llength $found] of [llength $expected] pads in bond order$first_difference"
}
verdict [expr {$bondpads == $pad_total}] "$bondpads bond pads for $pad_total pads"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_allowed [[$tech findLayer Metal5] getRoutingLevel]
set top_level   [$block getMaxRoutingLayer]
set top_layer   [expr {$top_level > 0 ? [[$tech findRoutingLayer $top_level] getName] : "unset"}]
set setting_top [lindex [split $signal_layers -] end]
verdict [expr {$top_level > 0 && $top_level <= $top_allowed && $setting_top == "Metal5"}] \
  "signal routing up to $top_layer in the database, $signal_layers in the settings, Metal5 at most"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flops  0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_dfrbp* $master]} {
    incr plain_flops
  }
}
verdict [expr {$scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops left"

# ----------------------------------------------------------------------------
# Local density
# ----------------------------------------------------------------------------

# The spine, band and channel densities are reported and not judged
proc region_density {region} {
  global rows cells
  set site_area 0.0
  foreach row $rows {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], [lindex $region 2]) - max([$box xMin], [lindex $region 0])}]
    set dy [expr {min([$box yMax], [lindex $region 3]) - max([$box yMin], [lindex $region 1])}]
    if {$dx > 0 && $dy > 0} {
      set site_area [expr {$site_area + double($dx) * $dy}]
    }
  }
  set used 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= [lindex $region 0] && $x < [lindex $region 2] && $y >= [lindex $region 1] && $y < [lindex $region 3]} {
      set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
  }
  return [expr {$site_area > 0 ? 100.0 * $used / $site_area : 0.0}]
}

set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set row_tops {}
set row_bottoms {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] < $center_x} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  lappend row_bottoms [$box yMin]
  lappend row_tops [$box yMax]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set row_tops    [lsort -integer -unique $row_tops]

if {[llength $macros] > 0} {
  set macro_bottom [lindex $row_bottoms 0]
  set macro_top    [lindex $row_tops end]
  set regions [list \
    spine         [list $west_edge $macro_bottom $east_edge $macro_top] \
    south_band    [list [$core xMin] [$core yMin] [$core xMax] $macro_bottom] \
    north_band    [list [$core xMin] $macro_top [$core xMax] [$core yMax]]]
  set lower_tops    [lsort -integer [lmap value $row_tops {expr {$value < ($macro_bottom + $macro_top) / 2 ? $value : [continue]}}]]
  set upper_bottoms [lsort -integer [lmap value $row_bottoms {expr {$value > ($macro_bottom + $macro_top) / 2 ? $value : [continue]}}]]
  set middle_bottom [lindex [lsort -integer [lmap value $row_bottoms {expr {$value > $macro_bottom ? $value : [continue]}}]] 0]
  set middle_top    [lindex [lsort -integer [lmap value $row_tops {expr {$value < $macro_top ? $value : [continue]}}]] end]
  foreach {name low high} [list south_channel [lindex $row_tops 0] $middle_bottom north_channel $middle_top [lindex $row_bottoms end]] {
    lappend regions ${name}_west [list [$core xMin] $low $west_edge $high]
    lappend regions ${name}_east [list $east_edge $low [$core xMax] $high]
  }
  foreach {name region} $regions {
    puts [format "note  %-20s local density %5.1f %%" $name [region_density $region]]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failures on $database"
  exit 1
}
puts "check_floorplan: all passed on $database"
