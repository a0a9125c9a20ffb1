# ----------------------------------------------------------------------------
# macros.tcl
# SRAM rows, wings and halos of the floorplan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage pads
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core        [$block getCoreArea]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_y0     [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx]   / double($dbu)}]
set core_height [expr {[$core dy]   / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

proc find_macro {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK" && [string match "*$name.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction == "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $grid}]
}

# ----------------------------------------------------------------------------
# Rows and columns
# ----------------------------------------------------------------------------

# The rows are as tall as the largest SRAM
set sram_width  0.0
set sram_height 0.0
foreach cell $sram_cells {
  set master      [[ord::get_db] findMaster $cell]
  set sram_width  [expr {max($sram_width,  [$master getWidth]  / double($dbu))}]
  set sram_height [expr {max($sram_height, [$master getHeight] / double($dbu))}]
}

# Rows stand on the south band, under the north band and at mid height
array set row_y [list \
  south  [snap $band_depth $row_height up] \
  middle [snap [expr {($core_height - $sram_height) / 2.0}] $row_height down] \
  north  [snap [expr {$core_height - $band_depth - $sram_height}] $row_height down]]

# The west wing is flush with the core's west edge, the east wing with the east band
set west_outer 0.0
set west_inner [snap [expr {$west_outer + $sram_width + $macro_gap}] $site_width up]
set east_outer [snap [expr {$core_width - $band_depth - $sram_width}] $site_width down]
set east_inner [snap [expr {$east_outer - $macro_gap - $sram_width}] $site_width down]
array set column_x [list west [list $west_outer $west_inner] east [list $east_outer $east_inner]]

set spine [expr {$east_inner - $west_inner - $sram_width}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placed {}
foreach {row orient wing names} $macro_plan {
  foreach name $names x [set column_x($wing)] {
    if {$name == ""} {
      continue
    }
    set inst [find_macro $name]
    set y    $row_y($row)

    # A mirrored macro keeps its pin edge where the unmirrored one has its top
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed [list $name $row $wing $orient [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
  }
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    incr macro_count
  }
}
if {$macro_count != [llength $placed]} {
  error "the plan places [llength $placed] of $macro_count SRAMs"
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows are cut around each macro, so no cell lands within its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open [stage_report macros macros.rpt] w]
puts $report [format "spine %.2f um, channels %.2f and %.2f um" $spine \
  [expr {$row_y(middle) - $row_y(south) - $sram_height}] \
  [expr {$row_y(north) - $row_y(middle) - $sram_height}]]
foreach entry $placed {
  puts $report [format "%-16s %-7s %-5s %-3s %9.2f %9.2f" {*}$entry]
}
close $report
puts [exec cat [stage_report macros macros.rpt]]

save_stage macros
