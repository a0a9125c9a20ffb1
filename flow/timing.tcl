# ----------------------------------------------------------------------------
# timing.tcl
# Timing summaries and repair helpers after the clock tree
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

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
    # Formatted after the test, since expr would read the text back as a number
    set worst [expr {$worst > 1e29 ? "none" : $worst}]
    set hold  [expr {$hold  > 1e29 ? "none" : $hold}]
    if {$worst ne "none"} { set worst [format %.3f $worst] }
    if {$hold  ne "none"} { set hold  [format %.3f $hold] }
    puts $out [format "%-10s setup WNS %8s  TNS %10.3f  endpoints %6d  hold WNS %8s" \
      $name $worst $total [llength $setup_paths] $hold]
  }
  close $out
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Clock insertion and skew by domain
# ----------------------------------------------------------------------------

# Latency is the late arrival at every register, latch and SRAM clock pin of a clock, which
# the timer takes from the slow corner
proc clock_summary {file} {
  set out [open $file w]
  puts $out [format "%-10s %8s %10s %10s %10s %10s" clock sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
  foreach clock [all_clocks] {
    set name  [get_name $clock]
    set count 0
    set least 1e30
    set most  -1e30
    set sum   0.0
    foreach pin [all_registers -clock $name -clock_pins] {
      # all_registers ignores case analysis, so the ULPI flops behind the test muxes are
      # listed with the core clock too
      set pin_clocks {}
      foreach pin_clock [get_property $pin clocks] {
        lappend pin_clocks [get_name $pin_clock]
      }
      if {[lsearch -exact $pin_clocks $name] < 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e20} {
        continue
      }
      incr count
      set least [expr {min($least, $arrival)}]
      set most  [expr {max($most, $arrival)}]
      set sum   [expr {$sum + $arrival}]
    }
    if {$count == 0} {
      continue
    }
    puts $out [format "%-10s %8d %10.3f %10.3f %10.3f %10.3f" $name $count \
      $least [expr {$sum / $count}] $most [expr {$most - $least}]]
  }
  close $out
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------

# Setup repair can string single-fanout rebuffer cells in series on a side path and then
# fail on it. remove_buffers strips every buffer when given no names, so callers run it
# only on a found chain.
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

# ----------------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------------

# Layer and wire capacitance of the platform's estimate, scaled for each corner
proc set_corner_rc {} {
  global platform corner_names corner_cap_scale
  source $platform/setRC.tcl
  set lines [split [exec cat $platform/setRC.tcl] "\n"]
  foreach corner $corner_names {
    set scale $corner_cap_scale($corner)
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
        set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
        set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
      }
    }
  }
}

# A copy of one extraction with its capacitance unit scaled for a corner, as sign-off scales it
proc scaled_spef {spef corner} {
  global corner_cap_scale
  set in [open $spef r]
  set text [read $in]
  close $in
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $corner_cap_scale($corner) PF" text]
  if {$count != 1} {
    error "scaled_spef: no capacitance unit of 1 PF in $spef"
  }
  set scaled [file rootname $spef]_$corner.spef
  set out [open $scaled w]
  puts -nonewline $out $text
  close $out
  return $scaled
}

# One extraction read at every corner
proc read_corner_spef {spef} {
  global corner_names
  foreach corner $corner_names {
    read_spef -corner $corner [scaled_spef $spef $corner]
  }
}
