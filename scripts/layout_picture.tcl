read_db $::env(PICTURE_DB)

# The picture is drawn by the GUI offscreen, from a script that it runs once it is up.
set body [file normalize [file join [file dirname [info script]] layout_picture_view.tcl]]
gui::show "source $body" false
