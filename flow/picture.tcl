# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed or routed DEF
# -----------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def      $::env(PICTURE_DEF)
set image    [file normalize $::env(PICTURE_PNG)]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $def

# The grid would hide the cells, so its layers are left out of the picture.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 2.0 {*}$options $image
