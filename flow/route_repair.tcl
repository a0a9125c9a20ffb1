# ----------------------------------------------------------------------------
# route_repair.tcl
# Route of a repair stage in a session of its own
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] repair_route.tcl]

# The repair's own session keeps an incremental global route, whose usage counts every routed
# net. Routed there, run 37's functional final repair tripled the wire of nets whose cells it had
# only resized, where a fresh global route, as in the shift repair, takes only the nets without
# wires and lays them out straight.
set stage $::env(ROUTE_STAGE)
set mode  $::env(ROUTE_MODE)

read_libraries
read_db $build/$stage/repaired.odb
if {$mode eq "shift"} {
  read_sdc $root/constraints/shift.sdc
  source $platform/setRC.tcl
} else {
  read_constraints
}
set_routing_layers -signal $signal_layers
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_repair_route_adjustment
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file [stage_report $stage congestion.rpt]

# The detailed route may rip up the wires of a net that it was not asked to route and leave it
# open (DRT-0206). Run 38's functional final repair left two such nets in the crossing of the
# channels, at 7 and at 12 threads. The router names them on its standard output, which make
# writes to the stage's route output, so each loses its wires and the route runs once more.
proc route_details {stage} {
  global build filler_cells
  filler_placement $filler_cells
  set failed [catch {detailed_route -output_drc [stage_report $stage drc.rpt] \
    -output_maze $build/$stage/maze.log -verbose 1} message]
  if {!$failed} {
    return
  }
  if {![string match *DRT-0206* $message]} {
    error $message
  }
  set file [open $build/$stage/${stage}_route.out]
  set text [read $file]
  close $file
  set names [lsort -unique [lmap {line name} \
    [regexp -all -inline -line {checkConnectivity break, net (\S+)} $text] {set name}]]
  if {[llength $names] == 0} {
    error "route_details: DRT-0206 without a named net"
  }
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route_repair: [llength $names] open nets routed again: $names"
  remove_fillers
  global_route -congestion_iterations 50 -allow_congestion
  filler_placement $filler_cells
  detailed_route -output_drc [stage_report $stage drc.rpt] -output_maze $build/$stage/maze.log -verbose 1
}

route_details $stage

set round 0
while {[check_antennas] > 0 && $round < 2} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1
  global_route -congestion_iterations 50 -allow_congestion
  route_details $stage
  incr round
}
write_antenna_report [stage_report $stage antennas.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

save_stage $stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$stage/$stage.spef
read_corner_spef $build/$stage/$stage.spef
timing_summary [stage_report $stage timing.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > [stage_report $stage hold_paths.rpt]
report_design_area > [stage_report $stage area.rpt]
