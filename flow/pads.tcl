# ----------------------------------------------------------------------------
# pads.tcl
# Pad ring in bond order with corners, fillers and bond pads
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pad cells by wrapper
# ----------------------------------------------------------------------------

# The settings name each pad by its wrapper instance, and the cell inside is found by query
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set wrapper [regsub {(\.g_\w+)?\.u_cell$} [string map {\\ {}} [$inst getName]] {}]
    set pad_cell($wrapper) [$inst getName]
  }
}

proc side_cells {wrappers} {
  global pad_cell
  set cells {}
  foreach wrapper $wrappers {
    if {![info exists pad_cell($wrapper)]} {
      error "no pad cell under $wrapper"
    }
    lappend cells $pad_cell($wrapper)
  }
  return $cells
}

set ring_pads [expr {[llength $pads_south] + [llength $pads_north] + [llength $pads_east] + [llength $pads_west]}]
if {$ring_pads != [array size pad_cell]} {
  error "the ring lists $ring_pads pads, the netlist holds [array size pad_cell]"
}

# ----------------------------------------------------------------------------
# Supply nets of the ring
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# Pad rows
# ----------------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1            -height $pad_length
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size

make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site   IOLibSite \
  -corner_site     IOLibCSite \
  -offset          [expr {$sealring_offset + $bondpad_size}]

# South and north run west to east, east and west run south to north
place_pads -row IO_SOUTH {*}[side_cells $pads_south]
place_pads -row IO_NORTH {*}[side_cells $pads_north]
place_pads -row IO_EAST  {*}[side_cells $pads_east]
place_pads -row IO_WEST  {*}[side_cells $pads_west]

place_corners $corner_cell

# Fillers close every gap, so no supply pad abuts another pad
foreach row {IO_SOUTH IO_NORTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_filler_cells
}

connect_by_abutment

# ----------------------------------------------------------------------------
# Bond pads
# ----------------------------------------------------------------------------

# Pad cells are taken by master, since their escaped names do not match as patterns
place_bondpad -bond $bondpad_cell [get_cells * -filter "ref_name =~ sg13g2_IOPad*"] -offset [list [expr {($pad_width - $bondpad_size) / 2.0}] [expr {-$bondpad_size}]]

place_io_terminals */pad

remove_io_rows

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open [stage_report pads pads.rpt] w]
foreach side {south east north west} {
  set wrappers [set pads_$side]
  puts $report "$side [llength $wrappers]"
  foreach wrapper $wrappers {
    set inst [$block findInst $pad_cell($wrapper)]
    set box  [$inst getBBox]
    puts $report [format "  %-44s %-22s %9.2f %9.2f %s" $wrapper [[$inst getMaster] getName] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient]]
  }
}
close $report

save_stage pads
