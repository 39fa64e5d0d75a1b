# ----------------------------------------------------------------------------
# read_views.tcl : SRAM and partition views
# ----------------------------------------------------------------------------

set sram_masters {fakeregfile_64x64 fakeregfile_128x64}

proc read_sram_lefs {} {
  global platform_dir sram_masters
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# The SRAMs have a typical view only, so every corner reads it.
proc read_sram_libs {{scene ""}} {
  global platform_dir sram_masters
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach master $sram_masters {
    read_liberty {*}$options $platform_dir/lib/NLDM/$master.lib
  }
}

proc read_partition_lef {} {
  read_lef $::env(CHAN_BUILD_DIR)/fde_chan.lef
}

proc read_partition_lib {corner {scene ""}} {
  global kit_corner_tag
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$options $::env(CHAN_BUILD_DIR)/fde_chan_$kit_corner_tag($corner).lib
}
