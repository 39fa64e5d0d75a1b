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

# Cells by their M1 shapes, scaled so that the longer side
# of the die is IMAGE_WIDTH pixels.
set die [[ord::get_db_block] getDieArea]
set longest [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image \
  -resolution [expr {$longest / $::env(IMAGE_WIDTH)}] \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names true} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(IMAGE_FILE)
