# ----------------------------------------------------------------------------
# final_timing.tcl
# Timing of one mode on the final extraction
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]

# A session reads one mode, since none can unload the constraints of another
set mode $::env(TIMING_MODE)
read_libraries
read_db $build/eco_skew/eco_skew.odb
if {$mode eq "func"} {
  read_constraints
} else {
  read_sdc $root/constraints/shift.sdc
  source $platform/setRC.tcl
}
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
read_corner_spef $build/eco_skew/eco_skew.spef

timing_summary [stage_report eco_skew ${mode}_timing.rpt]
clock_summary  [stage_report eco_skew ${mode}_clocks.rpt]

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > [stage_report eco_skew ${mode}_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 -corner fast -digits 3 > [stage_report eco_skew ${mode}_hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_report eco_skew ${mode}_electrical.rpt]
