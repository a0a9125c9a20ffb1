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
    set worst [expr {$worst > 1e29 ? "none" : [format %.3f $worst]}]
    set hold  [expr {$hold  > 1e29 ? "none" : [format %.3f $hold]}]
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
