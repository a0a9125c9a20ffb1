# ----------------------------------------------------------------------------
# picture.tcl
# Placement picture of the repaired database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

read_db $build/repair/repair.odb

# The viewer is started from a plain session, since a session opened with -gui
# writes no image when it runs without a display
set view_script [file join $build repair picture_view.tcl]
set view [open $view_script w]
puts $view {
gui::fit
gui::set_display_controls "Nets/Power"             visible false
gui::set_display_controls "Nets/Ground"            visible false
gui::set_display_controls "Shape Types/Routing/*"  visible false
gui::set_display_controls "Misc/Instances/*"       visible false
gui::set_display_controls "Misc/Scale bar"         visible true
}
puts $view "save_image -resolution 2 $root/runs/placement.png"
close $view

gui::show "source $view_script" false
