# ----------------------------------------------------------------------------
# checks.tcl : flow checks on constraints, macros, supplies and routes
# ----------------------------------------------------------------------------

proc check_failed {name faults} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] > 20} {
    puts "  ... [expr {[llength $faults] - 20}] more"
  }
  error "CHECK FAILED $name: [llength $faults] faults"
}

proc check_passed {name figure} {
  puts "CHECK PASSED $name: $figure"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC is read through tee, and every query that matched nothing fails the
# run, since OpenSTA only warns and drops the command's object.
proc read_sdc_strict {sdc_file} {
  tee -variable sdc_log [list read_sdc $sdc_file]
  set faults {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-0(138|349|351|354|361|363|366)\]|not found|there is no} $line]} {
      lappend faults [string trim $line]
    }
  }
  if {[llength $faults] > 0} {
    check_failed "constraints match objects ($sdc_file)" $faults
  }
  check_passed "constraints match objects" $sdc_file
}

# Scan inputs are timed in the shift mode alone, and are open until the
# chains are stitched, so they are left out here.
proc check_unconstrained_endpoints {} {
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
  set faults {}
  set scan_inputs 0
  foreach line [split $setup_log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    if {[string match */SI $pin]} {
      incr scan_inputs
    } else {
      lappend faults $pin
    }
  }
  if {[llength $faults] > 0} {
    check_failed "unconstrained endpoints" $faults
  }
  check_passed "unconstrained endpoints" "none ($scan_inputs scan inputs left to the shift mode)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro must be placed in R0 or MY, with its corner on the placement
# grid (sites across, rows up, from the core's corner), inside the core and
# clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name in [$inst getOrient]"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name at ([$box xMin], [$box yMin]) dbu is off the site and row grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
  }

  for {set first 0} {$first < [llength $macros]} {incr first} {
    set box_a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set box_b [[lindex $macros $second] getBBox]
      if {[$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin] &&
          [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]} {
        lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
      }
    }
  }

  if {[llength $faults] > 0} {
    check_failed "macros" $faults
  }
  check_passed "macros" "[llength $macros] legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin must sit on the supply net of its kind, and every shape
# of both nets must reach the grid. Cells are held to the rails only once
# they are legal, since global placement leaves them between rows.
proc check_supplies {power_net ground_net {cells_on_rows 1}} {
  set block [ord::get_db_block]
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
      } elseif {[$net getName] ne $wanted || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }

  set grid_check [list check_power_grid]
  if {!$cells_on_rows} {
    lappend grid_check -floorplanning
  }
  foreach net [list $power_net $ground_net] {
    set grid_log ""
    set failed [catch {tee -variable grid_log [concat $grid_check -net $net]}]
    if {$failed || [regexp {PSM-00(38|39|69)} $grid_log]} {
      set codes [lsort -unique [regexp -all -inline {PSM-00(?:38|39|69)} $grid_log]]
      lappend faults "grid of $net is not connected ([join $codes {, }])"
    }
  }

  if {[llength $faults] > 0} {
    check_failed "supplies" $faults
  }
  check_passed "supplies" "$pins supply pins on $power_net and $ground_net, grid connected"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Supply shapes on M5 and above narrower than their layer's strap width are
# pieces that the grid generator cut at a macro grid's edge.
proc check_grid_slivers {widths} {
  set block [ord::get_db_block]
  set faults {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {![dict exists $widths $layer]} {
          continue
        }
        set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
        if {$width < round([dict get $widths $layer] * [$block getDbUnitsPerMicron])} {
          lappend faults "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  if {[llength $faults] > 0} {
    check_failed "grid slivers" $faults
  }
  check_passed "grid slivers" "none on [dict keys $widths]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Markers that the router left in its report, one "violation type" entry each
proc check_router_violations {drc_file} {
  if {![file exists $drc_file]} {
    check_failed "router violations" [list "no router report $drc_file"]
  }
  set faults {}
  set channel [open $drc_file r]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      lappend faults [string trim $line]
    }
  }
  close $channel
  if {[llength $faults] > 0} {
    check_failed "router violations ($drc_file)" $faults
  }
  check_passed "router violations" "none in $drc_file"
}
