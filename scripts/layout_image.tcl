# Placed layout picture

set layout_def [expr { [info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) :
  "build/flow/results/asap7/rre/base/3_place.def" }]
set image [file normalize [expr { [info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) :
  "build/flow/layout.png" }]]
source [file join [file dirname [info script]] read_layout.tcl]

# Draw at full size without the supply nets
# Cells are drawn only at about 10 pixels a micron, and the dense M8 and M9 straps
# would hide everything below them.
puts "Layout image: drawing $layout_def"
set full [file join $project_dir build flow layout_full.png]
file delete -force $full $image
save_image -width 4000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $full
if { ![file exists $full] } {
  error "no image written to $full"
}

# Shrink it for the README
exec convert $full -resize 1400x -colors 64 $image
puts "Layout image: wrote $image ([file size $image] bytes)"
