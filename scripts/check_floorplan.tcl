# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set place_stage [expr {[info exists ::env(PLACE_STAGE)] ? $::env(PLACE_STAGE) : "3_place"}]
source flow/$level/setup.tcl
source flow/common/read_kit.tcl
source flow/common/pin_order.tcl

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

array set utilization_limit {fde_chan 58.0 fde_top 52.0}
array set top_signal_layer  {fde_chan M6   fde_top M7}
set channel_limit 12.0
set column_limit  12.0
set macro_orients {R0 MY}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set misses 0

proc item {name passed figure} {
  global misses
  if {$passed} {
    puts [format "PASS  %-34s %s" $name $figure]
  } else {
    puts [format "MISS  %-34s %s" $name $figure]
    incr misses
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[microns [$box xMax]] > $x1 + 1e-3 && [microns [$box xMin]] < $x2 - 1e-3 &&
                [microns [$box yMax]] > $y1 + 1e-3 && [microns [$box yMin]] < $y2 - 1e-3}]
}

proc is_physical {master} {
  return [string match TAPCELL* [$master getName]]
}

# ----------------------------------------------------------------------------
# Netlist area at the floorplan
# ----------------------------------------------------------------------------

# Utilization counts the netlist as it entered placement (scan flops in,
# taps and repair buffers out), with SRAMs, over the core less the
# partitions and the plain channels between them.
read_kit_libs $::env(CORNER)
read_db $build_dir/2_floorplan.odb
# Spare cells are counted apart: the outline was sized without them, and
# they stand on top of the target as taps do.
set netlist_area 0.0
set cell_area 0.0
set spare_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fde_chan" || [is_physical $master]} {
    continue
  }
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    set spare_area [expr {$spare_area + [box_area [$inst getBBox]]}]
    continue
  }
  set netlist_area [expr {$netlist_area + [box_area [$inst getBBox]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
  }
}
ord::clear

read_db $build_dir/$place_stage.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1 [microns [$die xMin]]
set die_y1 [microns [$die yMin]]
set die_x2 [microns [$die xMax]]
set die_y2 [microns [$die yMax]]

# ----------------------------------------------------------------------------
# Partitions and channels
# ----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fde_chan"} {
    lappend partitions [list [microns [[$inst getBBox] xMin]] $inst]
  }
}
set partitions [lsort -real -index 0 $partitions]

set reserved_area 0.0
set channels {}
if {$level eq "fde_top"} {
  item "partition count" [expr {[llength $partitions] == 8}] "[llength $partitions] of 8"

  set row_y {}
  set orients {}
  foreach entry $partitions {
    set inst [lindex $entry 1]
    lappend row_y [microns [[$inst getBBox] yMin]]
    lappend orients [$inst getOrient]
    set reserved_area [expr {$reserved_area + [box_area [$inst getBBox]]}]
  }
  item "partitions in one row" [expr {[llength [lsort -unique $row_y]] == 1}] "y = [lsort -unique $row_y] um"
  item "partitions in R0" [expr {[lsort -unique $orients] eq "R0"}] [lsort -unique $orients]

  set widest 0.0
  for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
    set west [[lindex $partitions $index 1] getBBox]
    set east [[lindex $partitions [expr {$index + 1}] 1] getBBox]
    set x1 [microns [$west xMax]]
    set x2 [microns [$east xMin]]
    set y1 [microns [$west yMin]]
    set y2 [microns [$west yMax]]
    lappend channels [list $x1 $y1 $x2 $y2]
    set widest [expr {max($widest, $x2 - $x1)}]
    set reserved_area [expr {$reserved_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  item "plain channel width" [expr {$widest > 0 && $widest <= $channel_limit}] \
    [format "%.3f um widest, limit %.1f" $widest $channel_limit]
  item "channel width setting" [expr {$::env(CHANNEL_WIDTH) <= $channel_limit}] "$::env(CHANNEL_WIDTH) um"

  # The column runs from u_chan7 to the east edge, its foot excepted.
  set last [[lindex $partitions end 1] getBBox]
  set column [list [microns [$last xMax]] [expr {[microns [$core yMin]] + $::env(LLR_FOOT_HEIGHT)}] \
    $die_x2 [microns [$last yMax]]]
  set column_width [expr {$die_x2 - [microns [$last xMax]]}]
  item "LLR column width" [expr {$column_width > 0 && $column_width <= $column_limit}] \
    [format "%.3f um, limit %.1f" $column_width $column_limit]

  # The repeater band halfway up the column is the only part with rows, and
  # the keep-out covers the column above and below it.
  lassign $column column_x1 column_y1 column_x2 column_y2
  set band_y1 $column_y2
  set band_y2 $column_y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMin]] >= $column_x1 && [microns [$box yMin]] >= $column_y1 && [microns [$box yMax]] <= $column_y2} {
      set band_y1 [expr {min($band_y1, [microns [$box yMin]])}]
      set band_y2 [expr {max($band_y2, [microns [$box yMax]])}]
    }
  }
  if {$band_y1 < $band_y2} {
    set column_parts [list [list $column_x1 $column_y1 $column_x2 $band_y1] [list $column_x1 $band_y2 $column_x2 $column_y2]]
    puts [format "INFO  %-34s y = %.3f to %.3f um" "LLR repeater band" $band_y1 $band_y2]
  } else {
    set column_parts [list $column]
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set placed_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fde_chan"} {
    set placed_area [expr {$placed_area + [box_area [$inst getBBox]]}]
  }
}
set free_area [expr {[box_area $core] - $reserved_area}]
set utilization [expr {100.0 * $netlist_area / $free_area}]
set limit $utilization_limit($level)
item "utilization" [expr {$utilization <= $limit + 0.05}] \
  [format "%.1f%% (%.0f of %.0f um2), limit %.0f%%" $utilization $netlist_area $free_area $limit]
puts [format "INFO  %-34s %.1f%% (%.1f um2 of spare cells)" "utilization with spare cells" \
  [expr {100.0 * ($netlist_area + $spare_area) / $free_area}] $spare_area]
set spare_share [expr {100.0 * $spare_area / $cell_area}]
item "spare cells" [expr {$spare_share >= 1.0 && $spare_share <= 2.0}] \
  [format "%.1f um2, %.2f%% of the standard-cell area, target 1%% to 2%%" $spare_area $spare_share]
item "utilization setting" [expr {$::env(CORE_UTILIZATION) <= $limit}] "$::env(CORE_UTILIZATION)%"
puts [format "INFO  %-34s %.1f%% with taps and repair buffers" "placed utilization" \
  [expr {100.0 * $placed_area / $free_area}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set intruders 0
if {$level eq "fde_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach region [concat $channels $column_parts] {
      if {[overlaps $box {*}$region]} {
        incr intruders
        if {$intruders <= 5} {
          puts "      [$inst getName] at ([microns [$box xMin]], [microns [$box yMin]])"
        }
      }
    }
  }
  item "cells in channels and column" [expr {$intruders == 0}] "$intruders cells"

  set macro_faults 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_orients [$inst getOrient]] < 0} {
      incr macro_faults
      puts "      [$inst getName] in [$inst getOrient]"
    }
  }
  item "macro orientation" [expr {$macro_faults == 0}] "$macro_faults outside [join $macro_orients {, }]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die_x1 die_y1 die_x2 die_y2
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {abs([microns [$box yMin]] - $die_y1) < 1e-3} { return south }
  if {abs([microns [$box yMax]] - $die_y2) < 1e-3} { return north }
  if {abs([microns [$box xMin]] - $die_x1) < 1e-3} { return west }
  if {abs([microns [$box xMax]] - $die_x2) < 1e-3} { return east }
  return inside
}

proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

# Each file's pins must lie on the given edge and layer, in file order.
proc check_pin_order {name file side} {
  set block [ord::get_db_block]
  set faults 0
  set previous -1e9
  set count 0
  foreach entry [read_pin_order $file] {
    lassign $entry pin layer
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      puts "      $pin missing or unplaced"
      incr faults
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set position [expr {$side eq "west" ? [microns [$box yMin]] : [microns [$box xMin]]}]
    if {[pin_side $bterm] ne $side || [pin_layer $bterm] ne $layer || $position <= $previous} {
      if {$faults < 5} {
        puts "      $pin: [pin_side $bterm] [pin_layer $bterm] at $position um"
      }
      incr faults
    }
    set previous $position
    incr count
  }
  item "pins $name" [expr {$faults == 0}] "$count in order on the $side edge, $faults faults"
}

if {$level eq "fde_chan"} {
  check_pin_order "lane" $::env(PIN_ORDER_SOUTH) south
  check_pin_order "north" $::env(PIN_ORDER_NORTH) north
} else {
  check_pin_order "lanes" $::env(PIN_ORDER_LANES) south
  check_pin_order "LLR" $::env(PIN_ORDER_LLR) south
  check_pin_order "core and ring" $::env(PIN_ORDER_WEST) west
  check_pin_order "test" $::env(PIN_ORDER_NORTH) north

  # Lane pins over their own partition, LLR pins under the column
  set faults 0
  foreach entry [read_pin_order $::env(PIN_ORDER_LANES)] {
    set pin [lindex $entry 0]
    regexp {_([0-7])(\[|$)} $pin -> channel
    set box  [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set over [[lindex $partitions $channel 1] getBBox]
    if {[$box xMin] < [$over xMin] || [$box xMax] > [$over xMax]} {
      incr faults
    }
  }
  item "lane pins over their partition" [expr {$faults == 0}] "$faults faults"

  set faults 0
  foreach entry [read_pin_order $::env(PIN_ORDER_LLR)] {
    set box [[lindex [[$block findBTerm [lindex $entry 0]] getBPins] 0] getBBox]
    if {[microns [$box xMin]] < [lindex $column 0] || [microns [$box xMax]] > $die_x2} {
      incr faults
    }
  }
  item "LLR pins under the column" [expr {$faults == 0}] "$faults faults"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set max_layer $top_signal_layer($level)
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
item "signal layer setting" [expr {$::env(MAX_ROUTING_LAYER) eq $max_layer}] \
  "$::env(MAX_ROUTING_LAYER), limit $max_layer"

set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $max_level} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
        incr high_wires
      }
    }
  }
}
item "signals at or below $max_layer" [expr {$high_pins == 0 && $high_wires == 0}] \
  "$high_pins pins, $high_wires wires above"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flip-flop is a scan flop but those with an asynchronous set or
# reset, which have no scan twin and stand only in reset synchronizers, and
# the spare flops, which carry no logic and stay out of the chains.
set flops 0
set scan_flops 0
set asynchronous 0
set spare_flops 0
set open_enables 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $name]} {
    continue
  }
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr flops
  if {[string match SDF* $name]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      incr open_enables
    }
  } elseif {[string match DFFASR* $name]} {
    incr asynchronous
  } else {
    lappend plain [$inst getName]
  }
}
set share [expr {$flops > 0 ? 100.0 * $scan_flops / $flops : 0.0}]
item "scan flop share" [expr {$flops > 0 && [llength $plain] == 0}] \
  [format "%.2f%% (%d of %d, %d with asynchronous set or reset, %d spare flops apart)" \
    $share $scan_flops $flops $asynchronous $spare_flops]
if {[llength $plain] > 0} {
  puts "      plain flops: [lrange $plain 0 4]"
}
item "scan enables connected" [expr {$open_enables == 0}] "$open_enables open"

# Chains are stitched when every scan input and every scan output bit has a
# driver.
proc has_driver {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set open_scan_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![has_driver [[$inst findITerm SI] getNet]]} {
    incr open_scan_inputs
  }
}
set chains 0
set open_outputs 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    incr chains
    if {![has_driver [$bterm getNet]]} {
      incr open_outputs
    }
  }
}
item "scan chains stitched" [expr {$chains > 0 && $open_scan_inputs == 0 && $open_outputs == 0}] \
  "$chains chains, $open_scan_inputs scan inputs and $open_outputs scan outputs without a driver"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses > 0} {
  puts "check_floorplan $level: $misses misses"
  exit 1
}
puts "check_floorplan $level: all items pass"
