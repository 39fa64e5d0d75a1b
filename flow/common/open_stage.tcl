# ----------------------------------------------------------------------------
# open_stage.tcl : two-corner session on a saved stage
# ----------------------------------------------------------------------------

source flow/common/read_kit.tcl
source flow/common/read_views.tcl
source flow/common/checks.tcl
source flow/common/save_stage.tcl
source flow/common/clock_tree.tcl

# Hold is repaired at both corners from the clock tree on, so every stage
# after placement loads the slow and the fast libraries as two scenes.
set stage_corners {ss ff}

proc open_stage {stage} {
  global stage_corners
  set_thread_count $::env(NUM_CORES)

  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    read_kit_libs $corner $corner
    if {$::env(DESIGN_NAME) eq "fde_top"} {
      read_sram_libs $corner
      read_partition_lib $corner $corner
    }
  }
  read_db $::env(BUILD_DIR)/$stage.odb

  read_stage_constraints
  read_kit_wires
  read_clock_wires
  read_upper_wires
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# The SDC's port budgets take a reference pin once the tree stands, so the
# constraints are read again whenever the tree changes.
proc read_stage_constraints {} {
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
  read_sdc_strict $::env(SDC_FILE)
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules. The result is read back into
# each scene from its own SPEF, since a single annotation serves only the
# first scene.
proc extract_stage_parasitics {name} {
  global platform_dir stage_corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $::env(BUILD_DIR)/$name.spef
  write_spef $spef
  foreach corner $stage_corners {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {name} {
  set report_dir $::env(BUILD_DIR)/reports
  file mkdir $report_dir

  report_design_area
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner $::stage_corners {
    puts "scene $corner"
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
    report_clock_skew -scenes $corner -digits 1
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
  }
  foreach clock [get_clocks -quiet rx_fclk*] {
    report_clock_insertion [get_name $clock] $::env(LANE_INSERTION_LIMIT)
  }

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} > $report_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/${name}_electrical.rpt
  report_clock_skew -scenes ss > $report_dir/${name}_clock.rpt
  report_clock_latency -scenes ss -include_internal_latency >> $report_dir/${name}_clock.rpt

  set violators 0
  foreach kind {slew capacitance fanout} {
    incr violators [sta::max_${kind}_violation_count]
  }
  puts "electrical violations: $violators"
}

# Markers that the router left, one "violation type" entry each
proc report_router_violations {drc_file} {
  set count 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file r]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  puts "router violations: $count"
  return $count
}
