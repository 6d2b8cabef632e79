# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed or routed DEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set def      $::env(PICTURE_DEF)
set image    [file normalize $::env(PICTURE_PNG)]

read_def $def

# The grid would hide the cells, so its layers are left out of the picture.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 2.0 {*}$options $image
