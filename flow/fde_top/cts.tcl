# ----------------------------------------------------------------------------
# cts.tcl : top clock trees balanced to the partitions
# ----------------------------------------------------------------------------

source flow/fde_top/setup.tcl
source flow/common/open_stage.tcl

# ----------------------------------------------------------------------------
# Root multiplexers and arrivals
# ----------------------------------------------------------------------------

# The first cell behind a clock port and its port buffers, with the input
# pin that the port reaches
proc clock_root_cell {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "clock tree: $port_name fans out before its root cell"
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [list $inst [lindex $loads 0]]
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Nets from a pin's own net up through the clock buffers and gates that
# drive it, to the net of the first other cell
proc clock_nets_above {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $nets
}

proc location_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc tree_register_pins {root_net} {
  set sinks [dict create]
  set visited [dict create]
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
        dict set sinks [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $sinks [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock tree: no arrival at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc sta_pin {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  return [get_pins $name/[[$iterm getMTerm] getName]]
}

proc iterm_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set ::env(CLOCK_TREE_BUILT) 0
open_stage 3_place

set sram_masters [list $::env(COEF_SRAM_MASTER) $::env(DESKEW_SRAM_MASTER)]
set sram_clocks [detach_macro_clocks $sram_masters $::env(SRAM_CLOCK_PINS)]
puts "clock tree: [llength $sram_clocks] SRAM clock pins taken off before the tree"

# The partitions' scan_clk pins carry the core tree in shift mode but have
# no insertion in their models, so the tree would balance them with the
# top's registers, a partition's insertion after its core_clk pin. They are
# taken off here and join their own core_clk pin's leaf after the tree.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $::env(PARTITION_PATTERN) [$inst getName]]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
set partition_scan_clocks [detach_macro_clocks [lsort -unique $partition_masters] $::env(PARTITION_SCAN_PIN)]

# The ring root's scan input hangs on the core root's output. It is taken
# off, so that the tree builder leaves it alone, and joins the core tree
# after it is built.
set core_root [lindex [clock_root_cell core_clk] 0]
lassign [clock_root_cell ring_clk] ring_root ring_func_pin
set core_root_net [[$core_root findITerm Y] getNet]
set ring_scan_pin ""
foreach iterm [$ring_root getITerms] {
  if {[$iterm getNet] eq $core_root_net} {
    set ring_scan_pin $iterm
  }
}
if {$ring_scan_pin eq ""} {
  error "clock tree: [$ring_root getName] takes nothing from [$core_root getName]"
}
$ring_scan_pin disconnect

# The partitions' models carry their own tree's insertion, so the tree
# reaches each partition's core_clk pin that much ahead of the top's
# registers. Copies of the clock multiplexer are barred, because the tree
# builder would spread them over the die and put a second tree above them.
clock_tree_synthesis \
  -no_gate_clones \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -max_skew                     $::env(CTS_MAX_SKEW) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr                    none

attach_macro_clocks $sram_clocks core_clk $::env(SRAM_CLOCK_BUFFER)

foreach entry $partition_scan_clocks {
  lassign $entry inst pin_name
  set leaf [[$inst findITerm $::env(PARTITION_CLOCK_PIN)] getNet]
  [$inst findITerm $pin_name] connect $leaf
  puts "clock tree: [$inst getName]/$pin_name on [$leaf getName] beside $::env(PARTITION_CLOCK_PIN)"
}

# The lane clocks' tree buffers are placed outside the fenced south strip,
# far from their partitions. They join the strip under their lane's clock
# pin, and are SLVT to stay within the lane's insertion limit.
set block [ord::get_db_block]
set strip [$block findGroup south_strip]
set strip_y [[$block getCoreArea] yMin]
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [[$block findBTerm rx_fclk_$lane] getFirstPinLocation] found pin_x pin_y
  set cells [clock_path_cells [get_ports rx_fclk_$lane]]
  foreach inst $cells {
    if {[$inst getGroup] eq "NULL"} {
      $strip addInst $inst
    }
    $inst setLocation $pin_x $strip_y
  }
  swap_vt $cells SL
}

# ----------------------------------------------------------------------------
# Scan chains along the trees
# ----------------------------------------------------------------------------

# The chains stitched by location at placement join flops of different
# branches, whose shift paths then miss hold by the skew and derate of the
# branches they do not share. They are stitched again leaf by leaf.
source flow/common/scan_stitch.tcl
unstitch_scan_chains
stitch_scan_chains tree
global_connect

# ----------------------------------------------------------------------------
# Timing and hold repair
# ----------------------------------------------------------------------------

set ::env(CLOCK_TREE_BUILT) 1
read_stage_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ring root in shift mode
# ----------------------------------------------------------------------------

# In shift mode the ring root takes the core clock, so the ring bridge's
# crossings are timed across the ring and core trees. Its scan input joins
# the core tree where that tree branches to the bridge's core registers, so
# that the paths above the branch are shared and carry no OCV between the
# two sides, through delay cells that bring the ring registers to the
# bridge's core registers. In func the root passes ring_clk as before.
set ring_pins [tree_register_pins [[$ring_root findITerm Y] getNet]]
set ring_names [dict create]
foreach pin $ring_pins {
  dict set ring_names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
set bridge [lindex [split [lindex [dict keys $ring_names] 0] .] 0]
set bridge_pins {}
foreach pin [tree_register_pins $core_root_net] {
  set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  if {[string match $bridge.* $name] && ![dict exists $ring_names $name]} {
    lappend bridge_pins $pin
  }
}

# The ring tree's own delay, from its root's input to its registers, and the
# arrival that the scan input needs to match the bridge's core registers
set ring_tree [expr {[mean_arrival $ring_pins] - [iterm_arrival $ring_func_pin]}]
set target [expr {[mean_arrival $bridge_pins] - $ring_tree}]

# The branch is the lowest net shared by every bridge register's way up,
# or a net above it where that one is already later than the target.
set shared ""
foreach pin $bridge_pins {
  set nets [clock_nets_above [sta::sta_to_db_pin $pin]]
  if {$shared eq ""} {
    set shared $nets
  } else {
    set kept {}
    foreach net $shared {
      if {$net in $nets} {
        lappend kept $net
      }
    }
    set shared $kept
  }
}
set branch ""
foreach net $shared {
  if {[iterm_arrival [$net getFirstOutput]] < $target} {
    set branch $net
    break
  }
}
if {$branch eq ""} {
  error "clock tree: no net of the core tree above the ring bridge arrives before [format %.1f $target] ps"
}

$ring_scan_pin connect $branch
set tap [insert_buffer -buffer_cell $::env(RING_DELAY_BUFFER) -load_pins [sta_pin $ring_scan_pin] \
  -location [location_of [[$branch getFirstOutput] getInst]] -buffer_name ring_tap -net_name ring_tap_net]
estimate_parasitics -placement
set scan_arrival [iterm_arrival $ring_scan_pin]

# The tap's own cell and its wire to the ring root come on top of the
# branch, so where they overshoot, the tap takes a net further up.
set tap_delay [expr {$scan_arrival - [iterm_arrival [$branch getFirstOutput]]}]
foreach net [lrange $shared [expr {[lsearch $shared $branch] + 1}] end] {
  if {$scan_arrival <= $target} {
    break
  }
  if {[iterm_arrival [$net getFirstOutput]] + $tap_delay <= $target} {
    set tap_input [[sta::sta_to_db_inst $tap] findITerm A]
    $tap_input disconnect
    $tap_input connect $net
    set branch $net
    estimate_parasitics -placement
    set scan_arrival [iterm_arrival $ring_scan_pin]
  }
}
set delay_cells [list $tap]
set tap_cell [sta::sta_to_db_inst $tap]
set stage_delay [expr {[iterm_arrival [$tap_cell findITerm Y]] - [iterm_arrival [$tap_cell findITerm A]]}]
while {$scan_arrival + $stage_delay / 2.0 < $target} {
  lappend delay_cells [insert_buffer -buffer_cell $::env(RING_DELAY_BUFFER) -load_pins [sta_pin $ring_scan_pin] \
    -location [location_of $ring_root] -buffer_name ring_delay -net_name ring_delay_net]
  estimate_parasitics -placement
  set previous $scan_arrival
  set scan_arrival [iterm_arrival $ring_scan_pin]
  set stage_delay [expr {$scan_arrival - $previous}]
  if {$stage_delay <= 0.0} {
    error "clock tree: a delay cell before the ring root adds no delay"
  }
}
set_dont_touch $delay_cells
puts [format "clock tree: ring root's scan input on %s at %.1f ps, through %d cells at %.1f ps against %.1f ps" \
  [$branch getName] [iterm_arrival [$branch getFirstOutput]] [llength $delay_cells] $scan_arrival $target]
puts [format "clock tree: ring registers in shift mode %.1f ps after the branch, bridge core registers %.1f ps" \
  [expr {$scan_arrival + $ring_tree - [iterm_arrival [$branch getFirstOutput]]}] \
  [expr {[mean_arrival $bridge_pins] - [iterm_arrival [$branch getFirstOutput]]}]]

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# The SRAMs' models ask 50 ps of hold on every input at every corner. Each
# SRAM's clock buffer therefore taps the core tree ahead of the top
# registers that launch into it. The SRAM clock pins are core_clk sinks, so
# the advance stays within a limit that keeps the skew over every sink
# under 100 ps, and hold repair pads the rest.
proc macro_launch_arrival {inst} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![string match */CLK [get_full_name $pin]]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      continue
    }
    set db_inst [$db_pin getInst]
    if {[[$db_inst getMaster] isSequential] && ![[$db_inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "clock tree: no register of the top launches into [$inst getName]"
  }
  return [list [mean_arrival $pins] [llength $pins]]
}

proc sram_tap_move {tap net} {
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  lassign [location_of [[$net getFirstOutput] getInst]] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set clock_pin [$inst findITerm [lindex $::env(SRAM_CLOCK_PINS) 0]]
  set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  lassign [macro_launch_arrival $inst] launch launchers
  set floor  [expr {$launch - $::env(SRAM_CLOCK_ADVANCE_LIMIT)}]
  set before [iterm_arrival $clock_pin]

  # A second buffer beside the driver of a net up the tree feeds the SRAM's
  # own buffer, which stays at its pins, so that neither drives the whole
  # way. Every net up to the level limit is tried with each tap buffer, whose
  # drive sets the step between the nets. The earliest arrival that keeps
  # within the limit wins, otherwise the latest of all.
  set buffer_input [$buffer findITerm A]
  set ancestors [lrange [clock_nets_above $buffer_input] 1 $::env(SRAM_CLOCK_LEVELS)]
  $buffer_input disconnect
  $buffer_input connect [lindex $ancestors 0]
  set tap [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $::env(SRAM_TAP_BUFFERS) 0] \
    -load_pins [sta_pin $buffer_input] -location [location_of [[[lindex $ancestors 0] getFirstOutput] getInst]] \
    -buffer_name sram_tap -net_name sram_tap_net]]
  set tap_input [$tap findITerm A]
  set db [ord::get_db]
  set within {}
  set beyond {}
  foreach net $ancestors {
    sram_tap_move $tap $net
    foreach master $::env(SRAM_TAP_BUFFERS) {
      $tap swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set arrival [iterm_arrival $clock_pin]
      if {$arrival >= $floor} {
        lappend within [list $net $master $arrival]
      } else {
        lappend beyond [list $net $master $arrival]
      }
    }
  }
  if {[llength $within] > 0} {
    lassign [lindex [lsort -real -index 2 $within] 0] chosen master
  } else {
    lassign [lindex [lsort -real -decreasing -index 2 $beyond] 0] chosen master
  }
  sram_tap_move $tap $chosen
  $tap swapMaster [$db findMaster $master]
  estimate_parasitics -placement
  puts [format "clock tree: %s clocked on %s through %s at %.1f ps, %.1f ps before, limit %.1f ps (%d launching registers at %.1f ps)" \
    [$inst getName] [$chosen getName] $master [iterm_arrival $clock_pin] $before $floor $launchers $launch]
}

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
pad_macro_hold $sram_masters $::env(SRAM_CLOCK_PINS) $::env(SRAM_HOLD_UNCERTAINTY)

# Shift paths into SI are timed only while scan_en is free.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

detailed_placement
check_placement -verbose
check_supplies VDD VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts

save_stage 4_cts
