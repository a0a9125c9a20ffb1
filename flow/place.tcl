# ----------------------------------------------------------------------------
# place.tcl
# Global and detailed placement of the standard cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

open_stage pdn

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven mode stays off with scan flops in the netlist
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

report_design_area
save_stage place
