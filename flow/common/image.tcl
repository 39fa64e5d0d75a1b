# ----------------------------------------------------------------------------
# image.tcl : placement picture of one level
# ----------------------------------------------------------------------------

source flow/common/read_kit.tcl
source flow/common/read_views.tcl

read_kit_lefs
if {$::env(DESIGN_NAME) eq "fde_top"} {
  read_sram_lefs
  read_partition_lef
}
read_def $::env(IMAGE_DEF)

# Cell outlines without layers. The viewer leaves out cells that are
# smaller than a few pixels, so the scale is fixed in um per pixel.
save_image \
  -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names true} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(IMAGE_FILE)
