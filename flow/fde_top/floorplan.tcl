# ----------------------------------------------------------------------------
# floorplan.tcl : top die, partition row, SRAM strip, column and pins
# ----------------------------------------------------------------------------

source flow/fde_top/setup.tcl
source flow/common/read_kit.tcl
source flow/common/read_views.tcl
source flow/common/pin_order.tcl
source flow/common/scan_swap.tcl
source flow/common/checks.tcl
source flow/common/save_stage.tcl
source flow/common/spare_cells.tcl

read_kit_lefs
read_sram_lefs
read_partition_lef
read_kit_libs $::env(CORNER)
read_sram_libs
read_partition_lib $::env(CORNER)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Takes rows out of a box, keeping the row pieces on either side.
proc remove_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bx1 [expr {round($x1 * $dbu)}]
  set by1 [expr {round($y1 * $dbu)}]
  set bx2 [expr {round($x2 * $dbu)}]
  set by2 [expr {round($y2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $by1 || [$box yMin] >= $by2 || [$box xMax] <= $bx1 || [$box xMin] >= $bx2} {
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set origin  [$row getOrigin]
    set step    [$row getSpacing]
    set sites   [$row getSiteCount]
    set row_x   [lindex $origin 0]
    set row_y   [lindex $origin 1]
    odb::dbRow_destroy $row

    set west_sites [expr {max(0, ($bx1 - $row_x) / $step)}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_first [expr {int(ceil(double($bx2 - $row_x) / $step))}]
    set east_sites [expr {$sites - $east_first}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site [expr {$row_x + $east_first * $step}] $row_y \
        $orient HORIZONTAL $east_sites $step
    }
  }
}

# ----------------------------------------------------------------------------
# Instances by query
# ----------------------------------------------------------------------------

set partition_master [$db findMaster fde_chan]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fde_chan" && [regexp $::env(PARTITION_PATTERN) $name -> channel]} {
    set partition($channel) $inst
  } elseif {$master eq $::env(COEF_SRAM_MASTER) && [regexp $::env(SRAM_CHANNEL_PATTERN) $name -> channel]} {
    set coef_sram($channel) $inst
  } elseif {$master eq $::env(DESKEW_SRAM_MASTER) && [regexp $::env(SRAM_CHANNEL_PATTERN) $name -> channel]} {
    set deskew_sram($channel) $inst
  }
}
foreach table {partition coef_sram deskew_sram} {
  if {[array size $table] != 8} {
    error "floorplan: found [array size $table] of 8 instances for $table"
  }
}
set coef_master   [$db findMaster $::env(COEF_SRAM_MASTER)]
set deskew_master [$db findMaster $::env(DESKEW_SRAM_MASTER)]
set coef_height   [microns [$coef_master getHeight]]
set deskew_height [microns [$deskew_master getHeight]]
set sram_width    [microns [$deskew_master getWidth]]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set channel_width  $::env(CHANNEL_WIDTH)
set column_pitch   [expr {$partition_width + $channel_width}]
set margin         $::env(CORE_MARGIN)
set row_bottom     [expr {$margin + ($::env(SOUTH_STRIP_ROWS) + 1) * $row_height}]
set row_top        [expr {$row_bottom + $partition_height}]
set column_x       [expr {7 * $column_pitch + $partition_width}]
set die_width      [expr {$column_x + $::env(LLR_COLUMN_WIDTH)}]
set halo           $::env(MACRO_PLACE_HALO)

# The strip holds the SRAMs at the north edge, a halo and a band of rows
# above the partitions for the top's own logic and trunks. The halo stays
# inside the core: where it passed the core's edge, the grid generator cut
# the core's M6 and M8 straps there into slivers, 60 nm apart on M8
# (M8.S.5).
set sram_y         [snap_up [expr {$row_top + $::env(NORTH_STRIP_CLEARANCE)}] $::env(MACRO_Y_GRID)]
set core_top       [expr {$margin + [snap_up [expr {$sram_y + $deskew_height + $halo - $margin}] $row_height]}]
set die_height     [expr {$core_top + $margin}]
set foot_top       [expr {$margin + [snap_up $::env(LLR_FOOT_HEIGHT) $row_height]}]

# The rails at the core's north and south edges are half outside it, so the
# core sits one row inside the die.
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width $core_top] \
  -site $::env(PLACE_SITE)
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------------

# Partitions in R0 only, so that all share one set of pin positions.
for {set channel 0} {$channel < 8} {incr channel} {
  set x [expr {$channel * $column_pitch}]
  place_inst -name [$partition($channel) getName] -location [list $x $row_bottom] \
    -orientation R0 -status FIRM
}

# SRAM pins lie on the west edge in R0. The coefficient SRAM is mirrored so
# that both face the top's logic between them. Corners sit on sites and on
# the macro grid, which keeps the M4 pins on tracks.
set site_width [expr {double([$site getWidth]) / $dbu}]
for {set channel 0} {$channel < 8} {incr channel} {
  set x [expr {$channel * $column_pitch}]
  set coef_y [snap_down [expr {$core_top - $coef_height}] $::env(MACRO_Y_GRID)]
  place_inst -name [$coef_sram($channel) getName] -location [list $x $coef_y] \
    -orientation MY -status FIRM
  set deskew_x [snap_down [expr {$x + $partition_width - $sram_width}] $site_width]
  place_inst -name [$deskew_sram($channel) getName] -location [list $deskew_x $sram_y] \
    -orientation R0 -status FIRM
}

# ----------------------------------------------------------------------------
# Rows, keep-outs and channels
# ----------------------------------------------------------------------------

# A partition's rails reach 23 nm past its outline, so the row above and
# the row below the partition row stay empty, and the column's rows start a
# few sites east of u_chan7, where the top's own rails would short them.
set partition_row_end [expr {$column_x + $::env(PARTITION_EDGE_GAP)}]
remove_rows_in 0 [expr {$row_bottom - $row_height}] $partition_row_end [expr {$row_top + $row_height}]

for {set channel 0} {$channel < 8} {incr channel} {
  foreach inst [list $coef_sram($channel) $deskew_sram($channel)] {
    set box [$inst getBBox]
    remove_rows_in [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]
  }
}

# Plain channels hold no cells, up through the SRAM strip.
for {set channel 0} {$channel < 7} {incr channel} {
  set x1 [expr {$channel * $column_pitch + $partition_width}]
  set x2 [expr {$x1 + $channel_width}]
  create_blockage -region [list $x1 $row_bottom $x2 $row_top]
  remove_rows_in $x1 [expr {$sram_y - $halo}] $x2 $core_top
  create_blockage -region [list $x1 [expr {$sram_y - $halo}] $x2 $core_top]
}

# The south strip is kept for the lane port buffers, which join it at
# placement.
set strip_top [expr {$margin + $::env(SOUTH_STRIP_ROWS) * $row_height}]
set strip [odb::dbRegion_create $block south_strip]
$strip setRegionType EXCLUSIVE
odb::dbBox_create $strip 0 [expr {round($margin * $dbu)}] \
  [expr {round($column_x * $dbu)}] [expr {round($strip_top * $dbu)}]

# LLR column east of u_chan7: routing only, but for its foot and a band of
# repeater rows halfway up. The bus nets run 270 um from the strip to the
# foot, and no layer meets the slew limit over that length unbuffered.
set band_rows   $::env(LLR_REPEATER_ROWS)
set band_bottom [expr {$margin + [snap_down [expr {($foot_top + $row_top - $band_rows * $row_height) / 2.0 \
  - $margin}] $row_height]}]
set band_top    [expr {$band_bottom + $band_rows * $row_height}]
remove_rows_in $column_x $foot_top $die_width $band_bottom
remove_rows_in $column_x $band_top $die_width $row_top
create_blockage -region [list $column_x $foot_top $die_width $band_bottom]
create_blockage -region [list $column_x $band_top $die_width $row_top]
puts [format "floorplan: LLR repeater band y = %.3f to %.3f um" $band_bottom $band_top]

# The band is for the repeaters that the electrical repair puts on the
# column's nets. A soft blockage keeps the placer's own cells out of it,
# because LLR output registers placed there took their clock down the column
# 70 ps after the foot's and broke the port skew limit.
set band_blockage [odb::dbBlockage_create $block [expr {round($column_x * $dbu)}] \
  [expr {round($band_bottom * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($band_top * $dbu)}]]
$band_blockage setSoft

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fde_chan"} {
    continue
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } else {
    set cell_area [expr {$cell_area + [scan_area_of $inst] / double($dbu * $dbu)}]
  }
}
set free_area [expr {$die_width * ($core_top - $margin) - 8 * $partition_width * $partition_height \
  - 7 * $channel_width * $partition_height}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" \
  $die_width $die_height $partition_width $partition_height]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, free core %.1f um2, utilization %.1f%%" \
  $cell_area $sram_area $free_area [expr {100.0 * ($cell_area + $sram_area) / $free_area}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Lane pins sit straight under the partition pin of the same bit.
foreach entry [read_pin_order $::env(PIN_ORDER_LANES)] {
  lassign $entry pin layer
  regexp {_([0-7])(\[[0-9]+\])?$} $pin -> channel bit
  regsub {_[0-7](\[[0-9]+\])?$} $pin {\1} partition_pin
  set mterm [$partition_master findMTerm $partition_pin]
  set box   [$mterm getBBox]
  set x [expr {$channel * $column_pitch + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
}

# LLR pins under the column, alternating M5 and M7 as the file gives.
set llr [read_pin_order $::env(PIN_ORDER_LLR)]
set pitch $::env(PIN_PITCH_LLR)
set x [expr {$column_x + ($::env(LLR_COLUMN_WIDTH) - ([llength $llr] - 1) * $pitch) / 2.0}]
foreach entry $llr {
  lassign $entry pin layer
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Core and ring pins west, in the band under the SRAMs.
set west [read_pin_order $::env(PIN_ORDER_WEST)]
set pitch $::env(PIN_PITCH_WEST)
set y [expr {($row_top + $sram_y - $halo - ([llength $west] - 1) * $pitch) / 2.0}]
foreach entry $west {
  lassign $entry pin layer
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# Test pins north, over the logic between each column's SRAMs.
set north [read_pin_order $::env(PIN_ORDER_NORTH)]
set pitch $::env(PIN_PITCH_NORTH)
for {set channel 0} {$channel < 8} {incr channel} {
  set group {}
  foreach entry $north {
    if {[lindex $entry 2] == $channel} {
      lappend group $entry
    }
  }
  set x [expr {$channel * $column_pitch + ($partition_width - ([llength $group] - 1) * $pitch) / 2.0}]
  foreach entry $group {
    lassign $entry pin layer
    place_pin -pin_name $pin -layer $layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# ----------------------------------------------------------------------------
# Scan, taps and grid
# ----------------------------------------------------------------------------

swap_scan_flops $::env(SCAN_ENABLE_PORT)

tapcell \
  -distance       $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   0 \
  -halo_width_y   0

source flow/fde_top/pdn.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

insert_spare_cells

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_macros
check_supplies VDD VSS

save_stage 2_floorplan
