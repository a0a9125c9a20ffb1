# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock arrivals, insertion and skew per domain at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]

# One corner a session, since several loaded corners mix their latencies
set corner   $::env(CHECK_CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/$design.odb"}]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/route/route.spef"}]
set report   [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build/checks/clock/clock_$corner.rpt"}]

# Specification limits, times in ns
set sram_count       11
set insertion_limit  3.5
array set skew_limit {clk_core 0.6 clk_ua 0.5 clk_ub 0.5 clk_d1 0.5 clk_d2 0.5 clk_d3 0.5}

# Timing views, constraints and parasitics
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef [scaled_spef $spef $corner]

set failures 0
set lines    {}
proc verdict {ok text} {
  global failures lines
  if {$ok} {
    set line "pass  $text"
  } else {
    set line "FAIL  $text"
    incr failures
  }
  puts $line
  lappend lines $line
}

# ----------------------------------------------------------------------------
# Parasitics against the database
# ----------------------------------------------------------------------------

# Drivers without a load (dummy clock loads, unused SRAM outputs) carry no parasitics.
# Nor do the chip pins and the pad pins on them, since extraction leaves out the bond pads.
file mkdir [file dirname $report]
set annotation_file [file rootname $report]_unannotated.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file]
set annotation [read $stream]
close $stream

set unannotated {}
set drivers     0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr drivers
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
verdict [expr {[llength $unannotated] == 0}] \
  [string trim "parasitics of [file tail $spef]: $drivers drivers unannotated, [llength $unannotated] of them with loads [lrange $unannotated 0 4]"]

# ----------------------------------------------------------------------------
# Sinks and arrivals
# ----------------------------------------------------------------------------

# Arrivals are the late clock arrivals at each pin, the SDC's 5% derate included, taken
# from the clock's source port so that the board driver does not count
proc arrival {pin source} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return [expr {$value - [get_property $source arrival_max_rise]}]
}

proc pin_has_clock {pin name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $name} {
      return 1
    }
  }
  return 0
}

set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] -filter "name == CLK"]

set summary   {}
set pin_lines {}
set reached   0
foreach clock [all_clocks] {
  set name   [get_name $clock]
  set source [get_property $clock sources]
  set flops  {}
  set srams  {}
  set gates  {}

  # all_registers ignores case analysis, so each pin is kept only if the clock reaches it
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[pin_has_clock $pin $name]} {
      set value [arrival $pin $source]
      if {$value ne ""} {
        lappend flops $value
      }
    }
  }
  # SRAM clock pins and clock gates
  foreach pin $sram_pins {
    if {[pin_has_clock $pin $name]} {
      incr reached
      set value [arrival $pin $source]
      lappend srams $value
      lappend pin_lines [format "%-8s %-6s %-60s %8s" $name SRAM [get_full_name $pin] \
        [expr {$value eq "" ? "none" : [format %.3f $value]}]]
    }
  }
  foreach pin $gate_pins {
    if {[pin_has_clock $pin $name]} {
      incr reached
      set value [arrival $pin $source]
      lappend gates $value
      lappend pin_lines [format "%-8s %-6s %-60s %8s" $name gate [get_full_name $pin] \
        [expr {$value eq "" ? "none" : [format %.3f $value]}]]
    }
  }

  if {[llength $flops] == 0} {
    verdict 0 "$name: no clocked flop found"
    continue
  }
  if {[lsearch -exact $srams ""] >= 0 || [lsearch -exact $gates ""] >= 0} {
    verdict 0 "$name: an SRAM clock pin or clock gate has no clock arrival"
    set srams [lsearch -all -inline -not -exact $srams ""]
    set gates [lsearch -all -inline -not -exact $gates ""]
  }

  # Insertion over flops, skew over flops and SRAM clock pins
  set sorted [lsort -real $flops]
  set mean   [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set sinks  [lsort -real [concat $flops $srams]]
  set low    [lindex $sinks 0]
  set high   [lindex $sinks end]
  set skew   [expr {$high - $low}]
  lappend summary [format "%-8s %6d %5d %5d %8.3f %8.3f %8.3f %8.3f %8.3f" $name [llength $flops] \
    [llength $srams] [llength $gates] [lindex $sorted 0] $mean [lindex $sorted end] $high $skew]

  verdict [expr {$high <= $insertion_limit}] \
    [format "%s insertion %.3f ns at most, limit %.1f (%s corner)" $name $high $insertion_limit $corner]
  set sink_text [expr {[llength $srams] > 0 ? "flops and SRAM clock pins" : "flops"}]
  verdict [expr {$skew <= $skew_limit($name)}] \
    [format "%s skew %.3f ns over %s, limit %.1f (%s corner)" $name $skew $sink_text $skew_limit($name) $corner]
}

# A pin that no clock reaches would drop out of the figures unnoticed
set expected [expr {[llength $sram_pins] + [llength $gate_pins]}]
verdict [expr {[llength $sram_pins] == $sram_count && $reached == $expected}] \
  "[llength $sram_pins] SRAM clock pins of $sram_count and [llength $gate_pins] clock gates, $reached of them reached by a clock"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "Clock report at the $corner corner"
puts $out "Database   $database"
puts $out "Parasitics $spef, capacitance times $corner_cap_scale($corner)"
puts $out "Arrivals in ns from the chip's clock pin, late, with the 5% derate of the constraints"
puts $out ""
puts $out [format "%-8s %6s %5s %5s %8s %8s %8s %8s %8s" clock flops srams gates \
  "flop min" "mean" "max" "sink max" "skew"]
foreach line $summary {
  puts $out $line
}
puts $out ""
foreach line $lines {
  puts $out $line
}
puts $out ""
puts $out [format "%-8s %-6s %-60s %8s" clock sink pin arrival]
foreach line $pin_lines {
  puts $out $line
}
close $out

puts [format "%-8s %6s %5s %5s %8s %8s %8s %8s %8s" clock flops srams gates "flop min" "mean" "max" "sink max" "skew"]
foreach line $summary {
  puts $line
}
if {$failures > 0} {
  puts "clock_report: $failures failures at the $corner corner, see $report"
  exit 1
}
puts "clock_report: all limits met at the $corner corner, see $report"
