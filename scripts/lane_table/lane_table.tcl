# ----------------------------------------------------------------------------
# lane_table.tcl : per-lane capture margins, spread and insertion
# ----------------------------------------------------------------------------

source scripts/flat_timing/verdict.tcl
set name      "LANE TABLE"
set view      $::env(LANE_VIEW)
set row_dir   $::env(CHECK_DIR)/lane_table
set spread_limit    50.0
set insertion_limit 150.0

proc row_file {corner} {
  global row_dir
  return $row_dir/rows_$corner.txt
}

proc cell_text {value} {
  if {[string is double -strict $value]} {
    return [format "%.1f" $value]
  }
  return $value
}

if {![info exists ::env(CHECK_SESSION)]} {
  file mkdir $row_dir
  foreach corner {ss ff} {
    file delete [row_file $corner]
  }
  run_sessions $name [list [dict create CORNER ss] [dict create CORNER ff]] $row_dir

  # ----------------------------------------------------------------------------
  # Table for the hand-off
  # ----------------------------------------------------------------------------

  set rows {}
  foreach corner {ss ff} {
    if {[file exists [row_file $corner]]} {
      set channel [open [row_file $corner] r]
      lappend rows {*}[split [string trim [read $channel]] "\n"]
      close $channel
    }
  }
  if {$view eq "flat"} {
    set source "taken flat, from the top's lane pins through each partition to its capture flops"
  } else {
    set source "taken from the partition alone, whose lane pins start every lane's path, so every lane\
shows the same figures. The partition's constraints keep 20 ps of the window for the top's buffers and wires"
  }
  set table [open $::env(LANE_TABLE) w]
  puts $table "Lane capture table"
  puts $table "=================="
  puts $table ""
  puts $table "The figures below come from static timing of stage $::env(STAGE) with $::env(PARASITICS)\
parasitics, $source. Margins are the setup and hold slack of the 21 data bits against the pin window\
(valid from 250 ps before to 250 ps after each edge of the lane clock, both edges). The spread is that\
of the data arrivals against the capture clock at the capture flops, within $spread_limit ps, and the\
insertion is the lane clock's latest arrival at any of its sinks, within $insertion_limit ps. Times are in ps."
  puts $table ""
  puts $table ".. list-table::"
  puts $table "   :header-rows: 1"
  puts $table ""
  foreach heading {Lane Corner "Setup margin" "Hold margin" "Arrival spread" "Clock insertion"} {
    puts $table [expr {$heading eq "Lane" ? "   * - $heading" : "     - $heading"}]
  }
  foreach row [lsort -index 0 -integer [lsort -index 1 -decreasing $rows]] {
    lassign $row lane corner setup hold spread insertion
    puts $table "   * - $lane"
    puts $table "     - [string toupper $corner]"
    foreach value [list $setup $hold $spread $insertion] {
      puts $table "     - [cell_text $value]"
    }
  }
  close $table
  if {[llength $rows] != 16} {
    unmeasured "table rows" "[llength $rows] of 16" "8 lanes at SS and FF"
  }
  note "table written to $::env(LANE_TABLE)"
  finish $name
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------

source scripts/flat_timing/flat_design.tcl
set corner $::env(CORNER)
if {$view eq "flat"} {
  read_flat_design $corner func
} else {
  read_partition_design $corner func
}

proc number {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value]} {
    error "no $property at [get_full_name $object]"
  }
  return $value
}

# Latest and earliest clock arrival at a flop's clock pin on its own edge,
# less the edge time
proc clock_arrivals {clock_pin edge period} {
  set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
  return [list [expr {[number $clock_pin arrival_max_$edge] - $offset}] \
               [expr {[number $clock_pin arrival_min_$edge] - $offset}]]
}

proc lane_figures {data_ports clock_name} {
  global clock_tree
  set period [get_property [get_clocks $clock_name] period]
  set setup 1e9
  set hold  1e9
  foreach edge {rise fall} {
    set late($edge)  {}
    set early($edge) {}
  }

  # Capture flops of each bit, one on each edge of the lane clock
  foreach port $data_ports {
    set flops {}
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1]
    foreach pin [lsort -unique [lmap end $ends {get_property $end endpoint}]] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[get_property $pin lib_pin_name] ne "D" || ![regexp {^S?DFF?([HL])} $master -> polarity]} {
        continue
      }
      set edge [expr {$polarity eq "H" ? "rise" : "fall"}]
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      lassign [clock_arrivals $clock_pin $edge $period] clock_late clock_early
      set data_late  [expr {max([number $pin arrival_max_rise], [number $pin arrival_max_fall])}]
      set data_early [expr {min([number $pin arrival_min_rise], [number $pin arrival_min_fall])}]
      lappend late($edge)  [expr {$data_late - $clock_late}]
      lappend early($edge) [expr {$data_early - $clock_early}]
      set setup [expr {min($setup, [number $pin slack_max])}]
      set hold  [expr {min($hold, [number $pin slack_min])}]
      lappend flops $edge
    }
    if {[lsort $flops] ne {fall rise}} {
      error "[get_full_name $port] reaches capture flops on edges {$flops}, not one on each"
    }
  }

  # Offsets within one capture edge differ only by each bit's own data and
  # clock delays, so their range is the spread.
  set spread 0.0
  foreach edge {rise fall} {
    foreach offsets [list $late($edge) $early($edge)] {
      set sorted [lsort -real $offsets]
      set spread [expr {max($spread, [lindex $sorted end] - [lindex $sorted 0])}]
    }
  }

  set insertion "not measurable before the clock tree"
  if {$clock_tree} {
    set insertion 0.0
    foreach edge {rise fall} {
      foreach clock_pin [all_registers -${edge}_clock $clock_name -edge_triggered -clock_pins] {
        set insertion [expr {max($insertion, [lindex [clock_arrivals $clock_pin $edge $period] 0])}]
      }
    }
  }
  return [list $setup $hold $spread $insertion]
}

proc report_lane {label figures} {
  global spread_limit insertion_limit corner
  lassign $figures setup hold spread insertion
  set tag "[string toupper $corner] $label"
  item "setup margin $tag" [expr {$setup >= 0.0}] [format "%.1f ps" $setup] ">= 0 ps"
  item "hold margin $tag"  [expr {$hold >= 0.0}]  [format "%.1f ps" $hold]  ">= 0 ps"
  item "arrival spread $tag" [expr {$spread <= $spread_limit}] [format "%.1f ps" $spread] "$spread_limit ps"
  if {[string is double -strict $insertion]} {
    item "clock insertion $tag" [expr {$insertion <= $insertion_limit}] [format "%.1f ps" $insertion] \
      "$insertion_limit ps"
  } else {
    unmeasured "clock insertion $tag" $insertion "$insertion_limit ps"
  }
}

set rows [open [row_file $corner] w]
if {$view eq "flat"} {
  for {set lane 0} {$lane < 8} {incr lane} {
    set ports [get_ports [list "rx_data_${lane}\[*\]" rx_frame_$lane]]
    set figures [lane_figures $ports rx_fclk_$lane]
    report_lane "lane $lane" $figures
    puts $rows [list $lane $corner {*}$figures]
  }
} else {
  set figures [lane_figures [get_ports {rx_data[*] rx_frame}] rx_fclk]
  report_lane "every lane" $figures
  for {set lane 0} {$lane < 8} {incr lane} {
    puts $rows [list $lane $corner {*}$figures]
  }
}
close $rows
finish "$name [string toupper $corner]"
