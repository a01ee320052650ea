set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

read_kit_lefs
if {[info exists ::env(LAYOUT_BLOCK_LEFS)]} {
  foreach lef $::env(LAYOUT_BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(LAYOUT_DEF)

set width 1600
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  set width $::env(LAYOUT_PICTURE_WIDTH)
}

# Taps and the supply straps would hide the cells.
save_image -width $width \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_PICTURE)
