# ----------------------------------------------------------------------------
# flat_design.tcl : flat and partition timing sessions of a stage
# ----------------------------------------------------------------------------

source flow/common/read_kit.tcl
source flow/common/read_views.tcl

set stage      $::env(STAGE)
set build_root $::env(BUILD_ROOT)
set check_dir  $::env(CHECK_DIR)
set parasitics $::env(PARASITICS)
set clock_tree $::env(CLOCK_TREE)

proc netlist_file {level} {
  global build_root stage
  return $build_root/$level/$stage.v
}

proc spef_file {level corner} {
  global check_dir
  return $check_dir/${level}_$corner.spef
}

proc require_files {files} {
  foreach file $files {
    if {![file exists $file]} {
      error "missing file $file"
    }
  }
}

proc parasitics_note {} {
  global parasitics stage
  if {$parasitics eq "extracted"} {
    note "parasitics extracted from the routed $stage databases"
  } else {
    note "parasitics estimated from the placed $stage databases, since no routed SPEF exists yet"
  }
}

proc read_corner_libs {corner} {
  read_kit_libs $corner
  read_sram_libs
}

# ----------------------------------------------------------------------------
# Partition crossings at the top
# ----------------------------------------------------------------------------

# The top's SDC sees each partition as a block, so the partition's own
# clock-to-clock exceptions are read from its SDC and applied to every copy
# under that copy's lane clock. Without them the capture FIFO's crossings
# would be timed as synchronous paths.
proc apply_partition_crossings {} {
  set channel [open constraints/fde_chan_func.sdc r]
  set commands {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_(max_delay|false_path)\s.*get_clocks rx_fclk\]} $line]} {
      lappend commands [string trim $line]
    }
  }
  close $channel
  if {[llength $commands] == 0} {
    error "no lane clock exceptions found in the partition's constraints"
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach command $commands {
      uplevel #0 [string map [list {get_clocks rx_fclk]} "get_clocks rx_fclk_$lane\]"] $command]
    }
  }
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Top netlist with every partition's netlist and parasitics under its
# instance, and the top's constraints of the mode
proc read_flat_design {corner mode} {
  global clock_tree
  set files [list [netlist_file fde_chan] [netlist_file fde_top] \
    [spef_file fde_chan $corner] [spef_file fde_top $corner] constraints/fde_top_$mode.sdc]
  require_files $files

  read_corner_libs $corner
  read_verilog [netlist_file fde_chan]
  read_verilog [netlist_file fde_top]
  link_design fde_top

  set ::clock_tree_built $clock_tree
  read_sdc constraints/fde_top_$mode.sdc
  if {$mode eq "func"} {
    apply_partition_crossings
  }

  read_spef [spef_file fde_top $corner]
  set partitions [get_cells -filter "ref_name == fde_chan" *]
  if {[llength $partitions] != 8} {
    error "found [llength $partitions] partition instances, not 8"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [spef_file fde_chan $corner]
  }
  parasitics_note
  note "flat: fde_top with eight copies of fde_chan, corner [string toupper $corner], mode $mode"
}

# The partition alone, with its own constraints of the mode
proc read_partition_design {corner mode} {
  global clock_tree
  set files [list [netlist_file fde_chan] [spef_file fde_chan $corner] constraints/fde_chan_$mode.sdc]
  require_files $files

  read_corner_libs $corner
  read_verilog [netlist_file fde_chan]
  link_design fde_chan
  set ::clock_tree_built $clock_tree
  read_sdc constraints/fde_chan_$mode.sdc
  read_spef [spef_file fde_chan $corner]
  parasitics_note
  note "partition alone: fde_chan, corner [string toupper $corner], mode $mode"
}
