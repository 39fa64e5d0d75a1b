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
# A patch picture keeps the wires of the listed nets alone, over a window
# of the die. The database is not written back.
set area_options {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area_options [list -area $::env(IMAGE_AREA)]
}
if {[info exists ::env(IMAGE_NETS_FILE)]} {
  set channel [open $::env(IMAGE_NETS_FILE) r]
  set kept [dict create]
  foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
    dict set kept [lindex $line 0] 1
  }
  close $channel
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $kept [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The supply nets are hidden there, so that the patch's wires show.
if {[info exists ::env(IMAGE_NETS_FILE)]} {
  lappend area_options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/V0 false}
}

if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)} {
  save_image {*}$area_options \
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
