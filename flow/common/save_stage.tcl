# ----------------------------------------------------------------------------
# save_stage.tcl : database, DEF and netlist of a finished stage
# ----------------------------------------------------------------------------

# Masters without a signal pin (taps, fillers, decaps) are physical only and
# stay out of the netlist, which is proved against the RTL.
proc physical_only_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

proc save_stage {name} {
  set build_dir $::env(BUILD_DIR)
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog -remove_cells [physical_only_masters] $build_dir/$name.v
}
