# ----------------------------------------------------------------------------
# save_stage.tcl : database and DEF of a finished stage
# ----------------------------------------------------------------------------

proc save_stage {name} {
  set build_dir $::env(BUILD_DIR)
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}
