# ----------------------------------------------------------------------------
# layout_picture.tcl
# Picture of the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

read_db $build/final/fujisawa_hub.odb

# As for the placement picture, the viewer runs from a plain session
set view_script [file join $build final picture_view.tcl]
set view [open $view_script w]
puts $view {
gui::fit
gui::set_display_controls "Nets/Power"             visible false
gui::set_display_controls "Nets/Ground"            visible false
gui::set_display_controls "Misc/Instances/*"       visible false
gui::set_display_controls "Misc/Scale bar"         visible true
}
puts $view "save_image -resolution 2 $root/runs/layout.png"
puts $view "save_image -resolution 5 $root/runs/layout_small.png"
close $view

gui::show "source $view_script" false
