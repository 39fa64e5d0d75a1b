# ----------------------------------------------------------------------------
# image.tcl : placement or routing picture of one level
# ----------------------------------------------------------------------------

source flow/common/read_kit.tcl
source flow/common/read_views.tcl

read_kit_lefs
if {$::env(DESIGN_NAME) eq "fde_top"} {
  read_sram_lefs
  read_partition_lef
}
read_def $::env(IMAGE_DEF)

# Placed pictures show cell outlines without layers, and routed ones the
# signal layers without the M8 and M9 supply mesh. The viewer leaves out
# cells that are smaller than a few pixels, so the scale is fixed in um per
# pixel.
if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)} {
  save_image \
    -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Layers/* true} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/V1 false} \
    -display_option {Layers/V7 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/V8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names true} \
    $::env(IMAGE_FILE)
} else {
  # Spare-cell pictures keep only the spare groups among the standard
  # cells, since the viewer has no highlight without a window. The
  # database is not written back.
  if {[info exists ::env(IMAGE_SPARES)] && $::env(IMAGE_SPARES)} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] && ![string match $::env(IMAGE_SPARES_PATTERN) [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  save_image \
    -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names true} \
    -display_option {Misc/Instances/Blockages true} \
    $::env(IMAGE_FILE)
}
