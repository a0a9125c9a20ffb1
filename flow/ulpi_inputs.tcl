# ----------------------------------------------------------------------------
# ulpi_inputs.tcl
# ULPI data inputs timed with the specification's board edge
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]

# The committed constraints drive every input from a board buffer that also charges the
# 10 pF load of the bidirectional data pins, after the PHY's 9.0 ns output delay, which
# already holds that load. This check times those pins with the 1 ns board edge of the
# ULPI input budget in the specification, from a copy of the constraints with that one change.
read_libraries
read_db $::env(CHECK_DB)

if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}

set source [open $sdc_file]
set text   [read $source]
close $source
set driver_line "set_driving_cell -lib_cell sg13g2_buf_8 -pin X \[all_inputs\]"
if {[string first $driver_line $text] < 0} {
  puts "FAIL ulpi_inputs: the board driver line is not in $sdc_file"
  exit 1
}
set board_edge {
set board_inputs {}
foreach port [all_inputs] {
  if {![string match ulpi_*_data* [get_name $port]]} {
    lappend board_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $board_inputs
set_input_transition 1.0 [get_ports ulpi_*_data*]
}
set copy [file join [file dirname $::env(CHECK_REPORT)] func_board_edge.sdc]
set sink [open $copy w]
puts $sink [string map [list $driver_line $board_edge] $text]
close $sink

set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_corner_spef $::env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Slack from the data pins
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
set failed 0
foreach {corner side} {slow max fast min} {
  set paths [find_timing_paths -from [get_ports ulpi_*_data*] -path_delay $side -corner $corner \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL ulpi_inputs: no path from the ULPI data pins at the $corner corner"
    exit 1
  }
  set worst 1e30
  set start ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
  if {$worst < 0} {
    set failed 1
  }
  set line [format "%s ulpi_inputs %s %s: worst %.3f ns from %s over %d paths" \
    $verdict $check $corner $worst $start [llength $paths]]
  puts $line
  puts $report $line
}
close $report

report_checks -from [get_ports ulpi_*_data*] -path_delay max -corner slow -digits 3 \
  -fields {slew cap} > [file rootname $::env(CHECK_REPORT)]_paths.rpt
exit $failed
