# ----------------------------------------------------------------------------
# repair_route.tcl
# Routes of the repairs on the routed chip
# ----------------------------------------------------------------------------

# The route stage's adjustments leave the detailed router room on a full chip. In the routes of
# the repairs they sent nets around the place where the channels cross at the die's center.
# Run 36's shift repair routed a clock net whose pins lie 418 um apart at 0.625 pF, around the
# whole crossing.
# A trial that routed that run's detoured nets again with these adjustments brought the 61
# largest from 41.3 to 12.1 pF of wire, against 21.0 pF with the route stage's adjustments, and
# the detailed route ended clean.
array set repair_route_adjustment {Metal2 0.3 Metal3 0.2 Metal4 0.0 Metal5 0.0}

proc set_repair_route_adjustment {} {
  global repair_route_adjustment
  foreach layer [array names repair_route_adjustment] {
    set_global_routing_layer_adjustment $layer $repair_route_adjustment($layer)
  }
}

# ----------------------------------------------------------------------------
# Detoured nets
# ----------------------------------------------------------------------------

# Wire capacitance of every net at the slow corner, from the parasitics loaded now
proc wire_capacitances {} {
  set scene [sta::find_scene slow]
  if {$scene eq "NULL"} {
    error "wire_capacitances: no slow scene"
  }
  set caps [dict create]
  foreach net [get_nets -hierarchical *] {
    dict set caps [get_full_name $net] [$net wire_capacitance $scene max]
  }
  return $caps
}

# A routed net whose extracted wire capacitance passes its placement estimate by the factor, and
# the floor, loses its wires, so that the next route takes it again. Run 36's extraction of the
# shift repair held 183 such nets.
set detour_factor   2.5
set detour_floor_pf 0.05

proc destroy_detoured_wires {estimates extracted report} {
  global detour_factor detour_floor_pf
  set floor [expr {$detour_floor_pf * 1e-12}]
  set slack [expr {0.01e-12}]
  set out   [open $report w]
  set count 0
  foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    if {![dict exists $estimates $name] || ![dict exists $extracted $name]} {
      continue
    }
    set estimate [dict get $estimates $name]
    set wire     [dict get $extracted $name]
    if {$wire <= $floor || $wire <= $detour_factor * $estimate + $slack} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$db_net getWire]
    puts $out [format "%-72s %-6s extracted %6.3f pF estimate %6.3f pF" $name [$db_net getSigType] \
      [expr {$wire * 1e12}] [expr {$estimate * 1e12}]]
    incr count
  }
  close $out
  return $count
}

# ----------------------------------------------------------------------------
# Antenna report
# ----------------------------------------------------------------------------

# OpenROAD can corrupt the report's file name after a diode repair in the same session (ODB-0269),
# so a report that cannot be written falls back to the count of violations alone
proc write_antenna_report {file} {
  if {[catch {check_antennas -report_file $file} message]} {
    set violations [check_antennas]
    set out [open $file w]
    puts $out "antenna violations $violations, marker report not written: $message"
    close $out
  }
}
