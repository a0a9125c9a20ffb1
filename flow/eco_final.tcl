# ----------------------------------------------------------------------------
# eco_final.tcl
# Last shift hold and pad input repair on the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] routed_repair.tcl]
source [file join [file dirname [info script]] repair_route.tcl]

# The shift repair meets hold on estimates of the nets that its own route then lays out, and the
# functional repair after it reads the functional constraints alone. In a trial with a shift
# margin of 0.10 ns, two crossings into port d3's link still read -0.004 ns in shift mode on the
# last extraction. This stage repairs shift hold once more on the functional repair's extraction
# and routes the few nets that it changes.
read_libraries
read_db $build/eco_func/eco_func.odb
set block [ord::get_db_block]
read_sdc $root/constraints/shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

set snapshot [placement_snapshot]
remove_fillers

# As in the functional repair, the database holds global routes, which the router must follow
set_repair_route_adjustment
global_route -start_incremental -allow_congestion

set_corner_rc
estimate_parasitics -placement
read_corner_spef $build/eco_func/eco_func.spef
timing_summary [stage_report eco_final timing_before.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > [stage_report eco_final hold_paths_before.rpt]

# ----------------------------------------------------------------------------
# Slow pad inputs
# ----------------------------------------------------------------------------

# An input pad's core output drives its route to the core's synchronizers alone. Run 37's
# reset pad drove 0.383 pF of wire at 1.268 ns of slew against the cell's 1.2 ns. A pad input
# past 1.0 ns of slew gets an sg13g2_buf_8 beside the pad, which takes over the route.
set pad_slew_ns   1.0
set pad_buffer    sg13g2_buf_8

set count 0
foreach pin [get_pins -hierarchical */p2c] {
  set slew [get_property $pin slew_max]
  set net  [get_nets -quiet -of_objects $pin]
  if {$slew eq "" || $slew < $pad_slew_ns || $net eq "" ||
      [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set name pad_input_[incr count]
  insert_buffer -buffer_cell $pad_buffer -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  puts [format "eco_final: %s buffers %s, slew %.3f ns" $name [get_full_name $pin] $slew]
}

# ----------------------------------------------------------------------------
# Shift hold
# ----------------------------------------------------------------------------

set final_shift_margin 0.05
repair_timing -hold -hold_margin $final_shift_margin -max_utilization $max_utilization -verbose
puts "eco_final: [place_sram_hold_buffers $snapshot] hold buffers moved beside their SRAM pins"
legalize_changed $snapshot
puts "eco_final: [destroy_changed_wires $snapshot] cells new, resized or moved"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -end_incremental -allow_congestion -congestion_report_file [stage_report eco_final congestion.rpt]

filler_placement $filler_cells
detailed_route -output_drc [stage_report eco_final drc.rpt] -output_maze $build/eco_final/maze.log -verbose 1

set round 0
while {[check_antennas] > 0 && $round < 2} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file [stage_report eco_final congestion_antennas.rpt]
  filler_placement $filler_cells
  detailed_route -output_drc [stage_report eco_final drc.rpt] -output_maze $build/eco_final/maze.log -verbose 1
  incr round
}
write_antenna_report [stage_report eco_final antennas.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

save_stage eco_final

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco_final/eco_final.spef
read_corner_spef $build/eco_final/eco_final.spef
timing_summary [stage_report eco_final timing.rpt]
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > [stage_report eco_final hold_paths.rpt]
report_design_area > [stage_report eco_final area.rpt]
