# ----------------------------------------------------------------------------
# area_report.tcl
# Hold buffer area and core utilization of the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/$design.odb"}]
set report   [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build/checks/area/area.rpt"}]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Specification limits in percent. Utilization counts standard cells and macros over
# the core, as the plan sizes the core, and may exceed the 52% target by the 3 points
# that the floorplan check allows.
set hold_limit         8.0
set utilization_target [expr {100.0 * $target_utilization}]
set utilization_limit  [expr {$utilization_target + 3.0}]

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Cell areas by kind
# ----------------------------------------------------------------------------

# Fill carries no logic and is left out. Hold buffers are found by the name that
# repair_timing -hold gives them.
set cell_area   0.0
set cell_count  0
set hold_area   0.0
set hold_count  0
set macro_area  0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    incr macro_count
    continue
  }
  if {![$master isCore] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  incr cell_count
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + [area_of $master]}]
    incr hold_count
  }
}

set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set hold_share  [expr {$cell_count > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Verdict and report
# ----------------------------------------------------------------------------

set failures 0
set lines    {}
proc verdict {ok text} {
  global failures lines
  set line [expr {$ok ? "pass  $text" : "FAIL  $text"}]
  if {!$ok} {
    incr failures
  }
  puts $line
  lappend lines $line
}

# None found means the names have changed, since every hold repair of the flow adds some
verdict [expr {$hold_count > 0}] "$hold_count hold buffers found by the name hold*"
verdict [expr {$cell_count > 0 && $hold_share < $hold_limit}] \
  [format "hold buffers %.2f %% of cell area (%d cells, %.0f um2 of %.0f um2), limit under %.0f %%" \
    $hold_share $hold_count $hold_area $cell_area $hold_limit]
verdict [expr {$utilization <= $utilization_limit}] \
  [format "utilization %.1f %% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f %%, at most %.0f %%" \
    $utilization $cell_area $macro_area $core_area $utilization_target $utilization_limit]

file mkdir [file dirname $report]
set out [open $report w]
puts $out "Area report of $database"
puts $out ""
puts $out [format "%-26s %8s %14s" item count "area (um2)"]
puts $out [format "%-26s %8d %14.0f" "standard cells" $cell_count $cell_area]
puts $out [format "%-26s %8d %14.0f" "hold buffers" $hold_count $hold_area]
puts $out [format "%-26s %8d %14.0f" "macros" $macro_count $macro_area]
puts $out [format "%-26s %8s %14.0f" "core" "" $core_area]
puts $out ""
foreach line $lines {
  puts $out $line
}
close $out

if {$failures > 0} {
  puts "area_report: $failures failures on $database"
  exit 1
}
puts "area_report: all limits met on $database"
