# ----------------------------------------------------------------------------
# pad_load.tcl
# Board load on the bidirectional pads against their tables
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set corner   $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set report   $::env(CHECK_REPORT)
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}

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
# Table reach of each bidirectional pad cell
# ----------------------------------------------------------------------------

# The reach is the largest output load that every delay and transition table of the cell's
# pad pin covers. A table without its own load index takes its template's.
set io_lib $platform/lib/sg13g2_io_$io_corner($corner).lib
set stream [open $io_lib]
set library_text [read $stream]
close $stream

array set template_load {}
foreach {- name body} [regexp -all -inline {lu_table_template \((\w+)\) \{([^\}]*)\}} $library_text] {
  if {[regexp {variable_2 : total_output_net_capacitance;} $body] &&
      [regexp {index_2 \("([^"]*)"\)} $body -> index]} {
    set template_load($name) $index
  }
}

proc table_reach {cell} {
  global library_text template_load
  set start [string first "cell ($cell)" $library_text]
  if {$start < 0} {
    return ""
  }
  set end [string first " cell (" $library_text [expr {$start + 1}]]
  set cell_text [string range $library_text $start [expr {$end < 0 ? "end" : $end}]]
  set pin_start [string first "pin (pad)" $cell_text]
  if {$pin_start < 0} {
    return ""
  }
  set pin_end [string first "pin (" $cell_text [expr {$pin_start + 1}]]
  set pin_text [string range $cell_text $pin_start [expr {$pin_end < 0 ? "end" : $pin_end}]]

  set reach  ""
  set tables 0
  foreach {- kind template body} [regexp -all -inline \
      {(cell_rise|cell_fall|rise_transition|fall_transition) \((\w+)\) \{([^\}]*)\}} $pin_text] {
    if {[regexp {index_2 \("([^"]*)"\)} $body -> index]} {
    } elseif {[info exists template_load($template)]} {
      set index $template_load($template)
    } else {
      return ""
    }
    set largest [tcl::mathfunc::max {*}[split [string map {" " ""} $index] ,]]
    set reach [expr {$reach eq "" ? $largest : min($reach, $largest)}]
    incr tables
  }
  return [expr {$tables >= 4 ? $reach : ""}]
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

foreach lib $liberty($corner) {
  read_liberty $lib
}
read_db $database
read_sdc $sdc_file
read_spef $spef

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# The timer's load at a bidirectional pad pin holds the pin's own input capacitance, which the
# cell's tables already contain, on top of the board load that the pad drives. The board load
# is the timer's load less that capacitance, taken at its largest as the timer takes it.
set corner_object [sta::cmd_scene]
set table {}
set pads   0
set worst  ""
foreach pin [get_pins -hierarchical */pad] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_IOPadInOut* $cell]} {
    continue
  }
  incr pads
  set reach [table_reach $cell]
  set net   [get_nets -of_objects $pin]

  set timer_load [sta::capacitance_sta_ui [sta::Net_capacitance $net $corner_object max]]
  set port       [sta::Pin_liberty_port $pin]
  set own        [sta::capacitance_sta_ui [sta::LibertyPort_capacitance $port $corner_object max]]
  # Rounded to 1 fF, since the timer keeps capacitance in single precision
  set board      [expr {round(($timer_load - $own) * 1000.0) / 1000.0}]

  set name [get_full_name $pin]
  lappend table [format "%-52s %-22s %9.3f %9.3f %9.3f %9s" $name $cell $timer_load $own $board \
    [expr {$reach eq "" ? "none" : [format %.3f $reach]}]]
  if {$reach eq "" || $board > $reach} {
    verdict 0 [format "%s: board load %.3f pF beyond the %s tables' reach of %s pF" $name $board $cell \
      [expr {$reach eq "" ? "unread" : $reach}]]
  }
  if {$worst eq "" || $board > [lindex $worst 1]} {
    set worst [list $name $board $reach $timer_load]
  }
}

# A database without bidirectional pads gives the check nothing to judge
verdict [expr {$pads > 0}] [format "%d bidirectional pad pins at the %s corner" $pads $corner]
if {$worst ne ""} {
  lassign $worst name board reach timer_load
  verdict [expr {$reach ne "" && $board <= $reach}] \
    [format "largest board load %.3f pF at %s, within the tables' reach of %s pF (timer's load %.3f pF)" \
      $board $name $reach $timer_load]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set out [open $report w]
puts $out "Bidirectional pad loads at the $corner corner, pF, of $database"
puts $out ""
puts $out [format "%-52s %-22s %9s %9s %9s %9s" pin cell timer own board reach]
puts $out [join $table \n]
puts $out ""
puts $out [join $lines \n]
close $out

if {$failures > 0} {
  puts "pad_load: $failures failures at the $corner corner"
  exit 1
}
puts "pad_load: every bidirectional pad's board load within its tables at the $corner corner"
