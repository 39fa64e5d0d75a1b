# ----------------------------------------------------------------------------
# floorplan.tcl : partition outline, pins, lane band and taps
# ----------------------------------------------------------------------------

source flow/fde_chan/setup.tcl
source flow/common/read_kit.tcl
source flow/common/pin_order.tcl
source flow/common/scan_swap.tcl
source flow/common/checks.tcl
source flow/common/save_stage.tcl
source flow/common/spare_cells.tcl

read_kit_lefs
read_kit_libs $::env(CORNER)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Scan flops replace plain ones below, so the core is sized for their area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [scan_area_of $inst]}]
}
set cell_area [expr {$cell_area / ($dbu * $dbu)}]

# The rails at the core's north and south edges are half outside it, so the
# core sits one row inside the outline.
set width  $::env(CHAN_WIDTH)
set margin $::env(CORE_MARGIN)
set rows   $::env(CHAN_ROWS)
set height [expr {$rows * $row_height + 2 * $margin}]
puts [format "floorplan: cell area %.1f um2, outline %.3f x %.3f um, %d rows, %.1f%% of the core" \
  $cell_area $width $height $rows [expr {100.0 * $cell_area / ($width * $rows * $row_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]] \
  -site $::env(PLACE_SITE)
source $platform_dir/openRoad/make_tracks.tcl

swap_scan_flops $::env(SCAN_ENABLE_PORT)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Lane pins south, centred, at a wide pitch so that the top's wires run
# straight up from its own lane pins.
set south [read_pin_order $::env(PIN_ORDER_SOUTH)]
set pitch $::env(PIN_PITCH_SOUTH)
set x [expr {($width - ([llength $south] - 1) * $pitch) / 2.0}]
foreach entry $south {
  lassign $entry pin layer
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}


# ----------------------------------------------------------------------------
# Lane domain band
# ----------------------------------------------------------------------------

# Registers clocked from rx_fclk, found by following its net through the
# clock multiplexer and buffers.
set lane_flops {}
set visited [dict create]
set nets [list [[$block findBTerm rx_fclk] getNet]]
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
    if {[[$inst getMaster] isSequential]} {
      lappend lane_flops $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# The FIFO's 672 storage flops feed the read multiplexer of the core side.
# With the multiplexer outside the band every storage output crossed its
# north edge, which left router faults there, so the multiplexer's cells (the
# logic between the storage and the next registers) join the band and only
# the selected word leaves it.
set read_cells {}
set seen [dict create]
set nets {}
foreach inst $lane_flops {
  if {[string match "u_capture_fifo.u_write.storage*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [dict exists $seen inst:[$inst getName]]} {
      continue
    }
    dict set seen inst:[$inst getName] 1
    lappend read_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

set lane_area 0.0
foreach inst [concat $lane_flops $read_cells] {
  set master [$inst getMaster]
  set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set lane_rows [expr {int(ceil($lane_area / $::env(LANE_REGION_DENSITY) / $width / $row_height))}]
set lane_top  [expr {$lane_rows * $row_height}]
puts [format "floorplan: lane domain %d registers and %d read multiplexer cells, %.1f um2, band of %d rows" \
  [llength $lane_flops] [llength $read_cells] $lane_area $lane_rows]

set lane_region [odb::dbRegion_create $block lane_domain]
odb::dbBox_create $lane_region 0 [expr {round($margin * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round(($margin + $lane_top) * $dbu)}]
set lane_group [odb::dbGroup_create $lane_region lane_domain]
foreach inst [concat $lane_flops $read_cells] {
  $lane_group addInst $inst
}

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

tapcell \
  -distance       $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME)

source flow/fde_chan/pdn.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

insert_spare_cells

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------

# The north pins share M5 with the grid's straps, and a pin on or next to a
# strap's track leaves the router a spacing fault at the edge. The pins keep
# their order on the free tracks of their pitch, centred on the edge.
set north [read_pin_order $::env(PIN_ORDER_NORTH)]
set pitch $::env(PIN_PITCH_NORTH)
set clearance $::env(PIN_STRAP_CLEARANCE)

set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$sbox yMax] - [$sbox yMin] > [$sbox xMax] - [$sbox xMin]} {
        lappend straps [list [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox xMax]) / $dbu}]]
      }
    }
  }
}
set straps [lsort -unique $straps]

set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_origin [expr {double([lindex [$track_grid getGridX] 0]) / $dbu}]
set free {}
for {set x $track_origin} {$x < $width - $pitch / 2.0} {set x [expr {$x + $pitch}]} {
  if {$x < $pitch / 2.0} {
    continue
  }
  set blocked 0
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$x > $strap_low - $clearance && $x < $strap_high + $clearance} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free $x
  }
}

set count [llength $north]
if {[llength $free] < $count} {
  error "floorplan: [llength $free] free M5 tracks on the north edge for $count pins"
}
set best 0
set best_offset $width
for {set first 0} {$first + $count <= [llength $free]} {incr first} {
  set middle [expr {([lindex $free $first] + [lindex $free [expr {$first + $count - 1}]]) / 2.0}]
  if {abs($middle - $width / 2.0) < $best_offset} {
    set best $first
    set best_offset [expr {abs($middle - $width / 2.0)}]
  }
}
puts [format "floorplan: %d north pins on %d free tracks of %d M5 straps, %.3f to %.3f um" \
  $count [llength $free] [llength $straps] [lindex $free $best] [lindex $free [expr {$best + $count - 1}]]]

foreach entry $north x [lrange $free $best [expr {$best + $count - 1}]] {
  lassign $entry pin layer
  place_pin -pin_name $pin -layer $layer -location [list $x $height] -force_to_die_boundary
}

# The top reaches these pins with a via to M6 right at the edge, which
# shorted to the partition's own M6 wires there, so the partition keeps M6
# clear along its north edge.
set keep_out [expr {round($::env(NORTH_M6_KEEP_OUT) * $dbu)}]
set die_top  [[$block getDieArea] yMax]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  0 [expr {$die_top - $keep_out}] [[$block getDieArea] xMax] $die_top

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_macros
check_supplies VDD VSS

save_stage 2_floorplan
