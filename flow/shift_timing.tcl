# ----------------------------------------------------------------------------
# shift_timing.tcl
# Scan shift timing of the stitched placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] timing.tcl]

# The chains exist from the stitch stage on, which still has ideal clocks, so shift mode is
# timed there with placement parasitics, as functional mode is in the repair stage
read_libraries
read_db $build/stitch/stitch.odb
read_sdc $root/constraints/shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

timing_summary [stage_report stitch shift_timing.rpt]

report_checks -path_delay max -group_path_count 3 -corner slow -digits 3 > [stage_report stitch shift_setup_paths.rpt]
report_checks -path_delay min -group_path_count 3 -corner fast -digits 3 > [stage_report stitch shift_hold_paths.rpt]
report_tns -digits 3 > [stage_report stitch shift_tns.rpt]
report_wns -digits 3 >> [stage_report stitch shift_tns.rpt]
