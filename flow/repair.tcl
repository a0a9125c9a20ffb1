# ----------------------------------------------------------------------------
# repair.tcl
# Electrical and timing repair of the placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage place

set_dont_use $dont_use_cells
set_timing_derate -early 0.95
set_timing_derate -late  1.05

estimate_parasitics -placement

proc timing_summary {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set setup_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 1e30 -corner slow -to [get_clocks $name]]
    set worst 1e30
    set total 0.0
    foreach path $setup_paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    set hold_paths [find_timing_paths -path_delay min -group_path_count 1 -corner fast -to [get_clocks $name]]
    set hold 1e30
    foreach path $hold_paths {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
    set worst [expr {$worst > 1e29 ? "none" : [format %.3f $worst]}]
    set hold  [expr {$hold  > 1e29 ? "none" : [format %.3f $hold]}]
    puts $out [format "%-10s setup WNS %8s  TNS %10.3f  endpoints %6d  hold WNS %8s" \
      $name $worst $total [llength $setup_paths] $hold]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Before repair
# ----------------------------------------------------------------------------

timing_summary [stage_report repair timing_before.rpt]
puts [exec cat [stage_report repair timing_before.rpt]]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The mode pins are constants under case analysis, and the resizer leaves a constant net
# unbuffered. They are released for electrical repair alone, since scan_en and test_mode
# each reach every clock gate and test mux and switch in the test modes.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

repair_design -verbose

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, both from the same session
repair_timing -setup -setup_margin $setup_margin -verbose

# Setup repair can string single-fanout rebuffer cells in series on a side path and then
# fail on it. Every link of such a chain is removed and setup repaired once more.
# remove_buffers strips every buffer when given no names, so it runs only on a found chain.
proc rebuffer_chains {} {
  set chained {}
  foreach inst [get_cells rebuffer*] {
    set input  [get_pins -of_objects $inst -filter "direction == input"]
    set net    [get_nets -of_objects $input]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads  [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $driver] == 1 && [llength $loads] == 1 &&
        [string match rebuffer* [get_name [get_cells -of_objects $driver]]]} {
      lappend chained [get_name $inst]
    }
  }
  return $chained
}

set chained [rebuffer_chains]
puts "rebuffer chain links: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -verbose
}

repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -verbose

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_summary [stage_report repair timing.rpt]
puts [exec cat [stage_report repair timing.rpt]]

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > [stage_report repair setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > [stage_report repair hold_paths.rpt]
report_tns -digits 3 > [stage_report repair tns.rpt]
report_wns -digits 3 >> [stage_report repair tns.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report repair electrical.rpt]
report_design_area > [stage_report repair area.rpt]

save_stage repair
