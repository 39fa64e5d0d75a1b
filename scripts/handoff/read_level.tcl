# ----------------------------------------------------------------------------
# read_level.tcl : final layout of one level at its corners
# ----------------------------------------------------------------------------

source flow/common/read_kit.tcl
source flow/common/read_views.tcl

# Liberty tags to the kit's corner names
array set view_corner {
  SS ss
  TT tt
  FF ff
}

# One corner is read as the only one, as sign-off does. Several are read as
# scenes of one session, each with its own libraries and parasitics.
proc read_level {level corners} {
  global view_corner
  set build_dir $::env(BUILD_ROOT)/$level
  set several [expr {[llength $corners] > 1}]

  if {$several} {
    define_corners {*}$corners
  }
  foreach tag $corners {
    set scene [expr {$several ? $tag : ""}]
    read_kit_libs $view_corner($tag) $scene
    if {$level eq "fde_top"} {
      read_sram_libs $scene
      read_partition_lib $view_corner($tag) $scene
    }
  }
  read_db $build_dir/6_final.odb
  foreach tag $corners {
    set spef $build_dir/${level}_$tag.spef
    if {$several} {
      read_spef -corner $tag $spef
    } else {
      read_spef $spef
    }
  }
  read_kit_wires
  set ::clock_tree_built 1
}
