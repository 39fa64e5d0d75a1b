# ----------------------------------------------------------------------------
# metal_patch.tcl : functional patch on spare cells of a routed database
# ----------------------------------------------------------------------------

source flow/$::env(LEVEL)/setup.tcl
source flow/common/open_stage.tcl

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
set map_file   $::env(PATCH_MAP)
file mkdir $report_dir

open_stage $::env(PATCH_BASE_STAGE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

set rows {}
set channel [open $map_file r]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 5} {
    error "metal patch: $map_file:$number has [llength $line] fields, not 5"
  }
  lappend rows [list $number {*}$line]
}
close $channel
if {[llength $rows] == 0} {
  error "metal patch: no rows in $map_file"
}

# Every cell's master, place and orientation, to prove that none moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every pin is checked against the net that the map says it leaves before
# anything is changed, so a map that does not fit the database stops here.
foreach row $rows {
  lassign $row number gate inst_name pin net_name from_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal patch: line $number, no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal patch: line $number, no pin $pin on $inst_name"
  }
  set now [$iterm getNet]
  set now_name [expr {$now eq "NULL" ? "-" : [$now getName]}]
  if {$now_name ne $from_name} {
    error "metal patch: line $number, $inst_name/$pin is on $now_name, not $from_name"
  }
  if {![string match patch_* $net_name] && [$block findNet $net_name] eq "NULL"} {
    error "metal patch: line $number, no net $net_name"
  }
}

global_route -start_incremental

# Spares and their tie nets are don't-touch, which also guards them from
# this session's edits, so each is freed for its own edit and held again.
set touched [dict create]
set spares  [dict create]
set joined 0
foreach row $rows {
  lassign $row number gate inst_name pin net_name from_name
  if {$net_name eq $from_name} {
    continue
  }
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net   [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach each [list $old $net] {
    if {$each ne "NULL"} {
      if {![dict exists $touched [$each getName]]} {
        dict set touched [$each getName] [$each isDoNotTouch]
      }
      $each setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held_inst
  if {[string match "$::env(SPARE_PREFIX)*" $inst_name]} {
    dict set spares $inst_name $gate
  }
  incr joined
}
dict for {name held} $touched {
  [$block findNet $name] setDoNotTouch $held
}
puts "metal patch: [llength $rows] map lines, $joined pins moved, [dict size $touched] nets touched, [dict size $spares] spare cells used"

# Only the touched nets lose their wires and get new guides.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

proc route_patch {report_dir} {
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $report_dir/6_final_drc.rpt \
    -verbose              1
}

route_patch $report_dir
if {[report_router_violations $report_dir/6_final_drc.rpt] > 0} {
  route_patch $report_dir
}
check_router_violations $report_dir/6_final_drc.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A metal-only change keeps every cell, master, place and orientation.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name]} {
    lappend moved "$name added"
  } elseif {[dict get $before $name] ne $now} {
    lappend moved "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend moved "instance count [dict size $before] to [llength [$block getInsts]]"
}
if {[llength $moved] > 0} {
  error "metal patch: cells changed: [join [lrange $moved 0 19] {, }]"
}
check_placement -verbose
check_supplies VDD VSS

# Spare cells used, with their group and place
set channel [open $report_dir/6_final_spares.rpt w]
set dbu [$block getDbUnitsPerMicron]
puts $channel [format "%-20s %-12s %-10s %10s %10s" instance gate group x_um y_um]
foreach name [lsort -dictionary [dict keys $spares]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  regexp "^$::env(SPARE_PREFIX)(\[0-9\]+)_" $name -> group
  puts $channel [format "%-20s %-12s %-10s %10.3f %10.3f" $name [dict get $spares $name] \
    $::env(SPARE_PREFIX)$group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel

save_stage 6_final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_stage_parasitics 6_final
report_stage 6_final
