# ----------------------------------------------------------------------------
# global_route.tcl
# Global route, antenna repair and filler cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]

open_stage hold
set_corner_rc
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Chip pins
# ----------------------------------------------------------------------------

# The pad stage gives each chip pin two shapes, on the bond pad and on the pad cell's pin,
# and the router stops on a pin of more than one shape (DRT-0302). The bond pad's shape,
# the larger one, is kept.
foreach bterm [$block getBTerms] {
  set pins {}
  foreach bpin [$bterm getBPins] {
    set area 0
    foreach box [$bpin getBoxes] {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    lappend pins [list $bpin $area]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $pins] 1 end] {
    odb::dbBPin_destroy [lindex $entry 0]
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 and Metal3 are held back most, since crowding them slows the detailed router
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file [stage_report grt congestion.rpt] -verbose

estimate_parasitics -global_routing
timing_summary [stage_report grt timing_before.rpt]

# ----------------------------------------------------------------------------
# Electrical and hold repair
# ----------------------------------------------------------------------------

# Repair after the tree leaves a few nets beyond Liberty's limits on routed wires. repair_design
# runs on the first global routes, ahead of hold repair, since a net that hold repair has changed
# has no route until the next one (RSZ-0074).
repair_design -verbose
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file [stage_report grt congestion_design.rpt]

estimate_parasitics -global_routing

# The routed clock wires move the tree's arrivals, and hold at the SRAM address pins and
# between gated and free branches read -0.30 ns here while it was met after the tree.
# Hold is repaired again on these parasitics, with the scan enable free as after the tree.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# The hold buffers gather at the SRAM pin edges, where an incremental route ended with
# overflow (GRT-0116). A full route of the repaired placement takes under a minute and
# spreads them with all its congestion iterations.
global_route -congestion_iterations 50 -congestion_report_file [stage_report grt congestion_repair.rpt] -verbose

estimate_parasitics -global_routing
timing_summary [stage_report grt timing_repaired.rpt]

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_antennas -report_file [stage_report grt antennas.rpt]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break M1.b beside some cells
global_route -start_incremental
detailed_placement
filler_placement $filler_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file [stage_report grt congestion_final.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
timing_summary [stage_report grt timing.rpt]
clock_summary  [stage_report grt clocks.rpt]

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > [stage_report grt setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > [stage_report grt hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report grt electrical.rpt]
report_design_area > [stage_report grt area.rpt]

write_guides $build/grt/grt.guide
save_stage grt
