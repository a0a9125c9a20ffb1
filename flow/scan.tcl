# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop replacement ahead of the power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage macros
set block [ord::get_db_block]

proc count_masters {pattern} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# On this kit scan_replace crashes once the power grid exists, so it runs here.
# Each sg13g2_dfrbp and sg13g2_dfrbpq becomes its sg13g2_sdfrbp or sg13g2_sdfrbpq twin.
# The chains are stitched after placement.
set plain_before [count_masters sg13g2_dfrbp*]

set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

set plain_after [count_masters sg13g2_dfrbp*]
set scan_after  [count_masters sg13g2_sdf*]

set report [open [stage_report scan scan.rpt] w]
puts $report [format "%-30s %8d" "flops before replacement" $plain_before]
puts $report [format "%-30s %8d" "scan flops after"         $scan_after]
puts $report [format "%-30s %8d" "plain flops left"         $plain_after]
close $report
puts [exec cat [stage_report scan scan.rpt]]

save_stage scan
