# ----------------------------------------------------------------------------
# patched_paths.tcl : slack at the patched endpoints, one corner and mode
# ----------------------------------------------------------------------------

# The level's settings name a corner of their own, so the session's corner
# is read first.
set corner   $::env(CORNER)
source flow/fde_top/setup.tcl
source flow/common/read_kit.tcl
source flow/common/read_views.tcl

set mode     $::env(MODE)
set label    $::env(LABEL)
set odb_file $::env(LAYOUT_ODB)
set spef     $::env(LAYOUT_SPEF)
set out_file $::env(OUT_FILE)

foreach file [list $odb_file $spef constraints/fde_top_$mode.sdc] {
  if {![file exists $file]} {
    error "patched paths: missing file $file"
  }
}

read_kit_libs $corner
read_sram_libs
read_partition_lib $corner
read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/fde_top_$mode.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# The registers whose next state the patch changes, and the patch's cells
set endpoints {}
foreach cell [get_cells -quiet $::env(PATCH_REGISTERS)] {
  lappend endpoints {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
}
if {[llength $endpoints] == 0} {
  error "patched paths: no register input matches $::env(PATCH_REGISTERS)"
}
set patch_cells [get_cells -quiet $::env(PATCH_CELLS)]

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Slack in ps, the SDC's unit; "none" where the mode times no such path
set setup [worst max -to $endpoints]
set hold  [worst min -to $endpoints]
if {[llength $patch_cells] > 0} {
  set through_setup [worst max -through [get_pins -of_objects $patch_cells -filter "direction == output"]]
  set through_hold  [worst min -through [get_pins -of_objects $patch_cells -filter "direction == output"]]
} else {
  set through_setup "-"
  set through_hold  "-"
}

set channel [open $out_file a]
puts $channel [format "%-8s %-4s %-6s %10s %10s %14s %14s" $label [string toupper $corner] $mode \
  $setup $hold $through_setup $through_hold]
close $channel
puts "patched paths: $label [string toupper $corner] $mode setup $setup hold $hold through $through_setup / $through_hold"

if {$::env(PATCH_REPORT) eq "1"} {
  report_checks -path_delay max -to $endpoints -format full_clock_expanded -digits 1
  if {[llength $patch_cells] > 0} {
    report_checks -path_delay max -through [get_pins -of_objects $patch_cells -filter "direction == output"] \
      -format full_clock_expanded -digits 1 -fields {cap slew fanout}
  }
}
