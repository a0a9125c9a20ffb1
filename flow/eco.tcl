# ----------------------------------------------------------------------------
# eco.tcl
# Setup and hold repair on the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]

# Each route moves the clock wires, so timing repaired on global routes reads differently
# once extracted. This stage repairs setup and hold on the routed database with the route
# stage's extraction and routes again only the nets that the repair touched.
read_libraries
read_db $build/route/route.odb
set block [ord::get_db_block]

# The shift mode hold repair strung buffers after each DIR pad, whose held input met hold
# against the scan clock tree only 1.0 ns after the edge. In functional mode they lengthen
# the DIR to data release by about 2.5 ns beyond its bound, and the shift constraints now
# give held pins half the shift period, so the hold buffers of that trunk are taken out and
# its nets routed anew.
proc dir_trunk {port} {
  set block [ord::get_db_block]
  set net   [[[$block findInst u_pads_${port}.u_dir.u_cell] findITerm p2c] getNet]
  set trunk [list $net]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm X] getNet]
    lappend trunk $inst $net
  }
  return $trunk
}

set shift_chains {}
foreach port {ua ub d1 d2 d3} {
  foreach item [dir_trunk $port] {
    if {[catch {$item getMaster}] == 0 && [string match hold* [$item getName]]} {
      lappend shift_chains [$item getName]
    }
  }
}
puts "eco: [llength $shift_chains] shift hold buffers after the DIR pads"

# This runs before the routing layers are set, since the global router stops on a removed
# buffer whose nets hold routed segments (GRT-0703)
proc destroy_dir_trunks {} {
  foreach port {ua ub d1 d2 d3} {
    foreach item [dir_trunk $port] {
      if {[catch {$item getWire} wire] == 0 && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
destroy_dir_trunks
if {[llength $shift_chains] > 0} {
  remove_buffers {*}$shift_chains
}
destroy_dir_trunks

read_constraints
set_routing_layers -signal $signal_layers

set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Cells and their places before the repair, to find what it changed
array set place_before {}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# A buffer at each DIR pad's output marks its trunk's nets for the incremental route, which
# otherwise routes only nets that change after it starts
foreach port {ua ub d1 d2 d3} {
  set net [[[$block findInst u_pads_${port}.u_dir.u_cell] findITerm p2c] getNet]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -buffer_name dir_trunk_${port} -net_name dir_trunk_${port}_net
}

# Nets that the repair changes take placement estimates, and every other net keeps the
# extraction
set_corner_rc
estimate_parasitics -placement
read_corner_spef $build/route/route.spef
timing_summary [stage_report eco timing_before.rpt]

# Extraction moves the clock gates' enable paths most, since the gates take their clock
# high in the tree. The ULPI data inputs stay short by the board driver's delay into their
# 10 pF load, which no repair inside the chip can win back, so they are left out of this
# session's setup repair and timed again right after it. Pin swaps and cloned gates move
# loads between nets without a new or moved cell, which the rerouting below would not find.
# Rebuffering and buffer removal read global routes that the routed database lacks and stop
# the session (RSZ-0074, or signal 11 in makeBufferedNetGroute), so setup is repaired by
# sizing alone.
set board_driven [get_ports ulpi_*_data*]
set_false_path -setup -from $board_driven
repair_timing -setup -setup_margin 0.0 -max_iterations 400 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
unset_path_exceptions -setup -from $board_driven

# The margin covers what remains between this session's parasitics and sign-off's
set eco_hold_margin 0.05

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Every net on a new, resized or moved cell loses its wires, so that the router takes it anew
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists place_before($name)] && $place_before($name) eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: $changed cells new, resized or moved"

global_route -end_incremental -congestion_report_file [stage_report eco congestion.rpt]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

filler_placement $filler_cells
detailed_route -output_drc [stage_report eco drc.rpt] -output_maze $build/eco/maze.log -verbose 1

set round 0
while {[check_antennas] > 0 && $round < 2} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1
  filler_placement $filler_cells
  detailed_route -output_drc [stage_report eco drc.rpt] -output_maze $build/eco/maze.log -verbose 1
  incr round
}
check_antennas -report_file [stage_report eco antennas.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

save_stage eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco/eco.spef
read_corner_spef $build/eco/eco.spef
timing_summary [stage_report eco timing.rpt]
clock_summary  [stage_report eco clocks.rpt]

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > [stage_report eco setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > [stage_report eco hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report eco electrical.rpt]
report_design_area > [stage_report eco area.rpt]
