# ----------------------------------------------------------------------------
# eco.tcl : timing and electrical ECO on the routed database
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open_stage.tcl

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

open_stage 5_route
extract_stage_parasitics 6_eco_input
report_stage 6_eco_input

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell's master and place before the repair, to find what it touched
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The scan enable is held by case analysis in both modes, which hides its
# tree from the electrical repair, so it is freed for the whole pass. A
# level can free more held ports for the electrical repair alone, and keep
# a slew margin where sign-off's extraction reads slower than the flow's.
global_route -start_incremental
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set free_ports [expr {[info exists ::env(REPAIR_FREE_PORTS)] ? $::env(REPAIR_FREE_PORTS) : {}}]
set design_options [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? [list -slew_margin $::env(ECO_SLEW_MARGIN)] : {}}]
foreach port $free_ports {
  unset_case_analysis [get_ports $port]
}
repair_design {*}$design_options
foreach port $free_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
if {[info exists ::env(SRAM_HOLD_UNCERTAINTY)]} {
  pad_macro_hold $sram_masters $::env(SRAM_CLOCK_PINS) $::env(SRAM_HOLD_UNCERTAINTY)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Shift mode hold
# In shift mode scan_clk drives every tree, so crossings that the functional
# mode exempts are timed across the trees' different insertions. The shift
# constraints replace the functional ones for a second hold pass, which sees
# no functional setup, so a level enables it only where those paths are
# exempt in the functional mode.
if {$::env(ECO_SHIFT_HOLD)} {
  read_sdc -mode shift constraints/$::env(DESIGN_NAME)_shift.sdc
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  report_worst_slack -min -digits 1
}

# Output hold
# Flat timing takes the output ports' budgets from the mean arrival over the
# port registers of both levels, and reads hold there up to 30 ps worse than
# the level alone in shift mode. A level can keep a margin of its own at its
# outputs, through delay cells between the port buffer and the pin, named
# and counted as hold buffers.
if {[info exists ::env(OUTPUT_HOLD_MARGIN)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  set cells 0
  foreach port [all_outputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    set added 0
    while {[get_property $port slack_min] < $::env(OUTPUT_HOLD_MARGIN) && $added < 8} {
      lassign [$bterm getFirstPinLocation] found x y
      insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(OUTPUT_DELAY_CELL) \
        -buffer_name hold -net_name hold_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
    }
    if {$added > 0} {
      incr padded
      incr cells $added
    }
  }
  puts "eco: $cells delay cells at $padded outputs for $::env(OUTPUT_HOLD_MARGIN) ps of hold"
}
detailed_placement

# Nets on any pin of a new, resized or moved cell lose their wires, and are
# routed again from their new guides.
set touched [dict create]
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets to route again"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

proc route_eco {report_dir} {
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $report_dir/6_eco_drc.rpt \
    -verbose              1
}

# A routed database can refuse an ECO route with DRT-1231 (a pin without
# access) on nets that were not touched. Every signal wire is then taken
# off and the whole design is routed again on its guides.
if {$changed + $removed > 0} {
  if {[catch {route_eco $report_dir} message]} {
    puts "eco: detailed route stopped ($message), routing every signal net again"
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    route_eco $report_dir
  }

  # As in the route stage, a second call goes on from the wires where a
  # crowded spot leaves a few violations.
  if {[report_router_violations $report_dir/6_eco_drc.rpt] > 0} {
    route_eco $report_dir
  }
  report_router_violations $report_dir/6_eco_drc.rpt
  save_stage 6_eco
} else {
  # Nothing to route. The routed files are kept as they are, because the
  # extraction above dropped the router's patches from this session.
  puts "eco: nothing to repair"
  foreach suffix {odb def v} {
    file copy -force $build_dir/5_route.$suffix $build_dir/6_eco.$suffix
  }
  file copy -force $report_dir/5_route_drc.rpt $report_dir/6_eco_drc.rpt
  report_router_violations $report_dir/6_eco_drc.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# After the shift pass the session is left in that mode.
extract_stage_parasitics 6_eco
report_stage [expr {$::env(ECO_SHIFT_HOLD) ? "6_eco_shift" : "6_eco"}]
