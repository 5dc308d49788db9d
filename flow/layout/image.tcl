# Layout picture

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
read_def [file join $layout_dir $stage.def]

# Hide the supply nets so that cells and pins show
set die [[ord::get_db_block] getDieArea]
set width [expr {min(2400, max(1200, round([microns [$die dx]] / 2)))}]
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set picture [file join $layout_dir $stage.png]
if {[info exists ::env(IMAGE_FILE)]} {
  set picture $::env(IMAGE_FILE)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture $picture"
