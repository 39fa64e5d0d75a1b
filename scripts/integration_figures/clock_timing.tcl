# ----------------------------------------------------------------------------
# clock_timing.tcl : clock arrivals and register setup per corner
# ----------------------------------------------------------------------------

source flow/common/read_kit.tcl
source flow/common/read_views.tcl

set build   $::env(BUILD_ROOT)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set view    $::env(VIEW)
set tag     $kit_corner_tag($corner)
set output  [open $::env(OUTPUT_FILE) w]

proc require_file {file} {
  if {![file exists $file]} {
    error "missing file $file"
  }
  return $file
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Both levels take the flow's SPEF of the final database, one per corner.
read_kit_libs $corner
read_sram_libs
read_verilog [require_file $build/fde_chan/6_final.v]
if {$view eq "flat"} {
  read_verilog [require_file $build/fde_top/6_final.v]
  link_design fde_top
} else {
  link_design fde_chan
}
set ::clock_tree_built 1
set level [expr {$view eq "flat" ? "fde_top" : "fde_chan"}]
read_sdc [require_file constraints/${level}_$mode.sdc]

if {$view eq "flat"} {
  read_spef [require_file $build/fde_top/fde_top_$tag.spef]
  set partitions [get_cells -filter "ref_name == fde_chan" *]
  if {[llength $partitions] != 8} {
    error "found [llength $partitions] partition instances, not 8"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [require_file $build/fde_chan/fde_chan_$tag.spef]
  }
} else {
  read_spef [require_file $build/fde_chan/fde_chan_$tag.spef]
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

proc sink_group {cell} {
  global view
  if {[string match fakeregfile_* [get_property $cell ref_name]]} {
    return sram
  }
  if {$view eq "partition" || [string match u_chan*/* [get_full_name $cell]]} {
    return partition
  }
  return top
}

# A sink's latency is the midpoint of its early and late arrival, and the
# insertion its late arrival. Falling-edge sinks are taken back by half a
# period.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  array unset latency
  array unset insertion
  foreach edge {rise fall} {
    set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
    foreach pin [all_registers -${edge}_clock $clock_name -edge_triggered -clock_pins] {
      if {$clock_name ni [lmap carried [get_property $pin clocks] {get_name $carried}]} {
        continue
      }
      set late  [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        continue
      }
      set group [sink_group [get_cells -of_objects $pin]]
      lappend latency($group) [expr {($late + $early) / 2.0 - $offset}]
      set late [expr {$late - $offset}]
      if {![info exists insertion($group)] || $late > $insertion($group)} {
        set insertion($group) $late
      }
    }
  }
  foreach group [lsort [array names latency]] {
    set sorted [lsort -real $latency($group)]
    puts $output [join [list clock $clock_name $group [llength $sorted] \
      [format %.2f [lindex $sorted 0]] [format %.2f [lindex $sorted end]] \
      [format %.2f $insertion($group)]] \t]
  }
}

# ----------------------------------------------------------------------------
# Setup between flops
# ----------------------------------------------------------------------------

# Paths that start and end on edge-triggered flops borrow nothing, unlike
# the lockup latches' paths.
if {$view eq "partition"} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -from [all_registers -edge_triggered -clock_pins] -to [all_registers -edge_triggered -data_pins]]
  foreach end $ends {
    puts $output [join [list flop_setup [get_name [get_property $end endpoint_clock]] \
      [format %.2f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
  }
}

close $output
puts "clock timing: $view $mode [string toupper $corner] written"
