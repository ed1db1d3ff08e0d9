source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$results_dir/3_place.def"}]
set image [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "[file rootname $layout_def].png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def

# cells, macros and the keep-out, without wires and power straps
save_image -width 1600 \
  -display_option {{Nets/*} false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Tracks/*} false} \
  -display_option {{Misc/Scale bar} true} \
  $image
puts "image: $image"
exit
