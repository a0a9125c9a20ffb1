# ----------------------------------------------------------------------------
# gds.tcl
# Final database and DEF for streaming
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_db $build/eco_skew/eco_skew.odb
set block [ord::get_db_block]

# Hold, clock and antenna cells added after the grid still have open supply pins
global_connect

file mkdir $build/final
write_db  $build/final/$final_name.odb
write_def $build/final/$final_name.def

# The seal ring is drawn over the whole die, which KLayout reads from here
set die [$block getDieArea]
set units [$block getDefUnits]
set out [open $build/final/die.txt w]
puts $out [format "%.3f %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
close $out
