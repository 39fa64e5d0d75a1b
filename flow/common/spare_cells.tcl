# ----------------------------------------------------------------------------
# spare_cells.tcl : spare-cell groups for metal-only changes
# ----------------------------------------------------------------------------

# Free stretches of each row, in database units, after every placed
# instance, blockage and exclusive region has been taken out.
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bottom [[$block getCoreArea] yMin]

  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Taken stretches by row index, so that each row reads only its own
  array set taken {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set first [expr {int(floor(double($y1 - $bottom) / $row_height))}]
    set last  [expr {int(ceil(double($y2 - $bottom) / $row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      lappend taken($index) $box
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box yMin]
    set high [$box yMax]
    set index [expr {int(round(double($low - $bottom) / $row_height))}]
    set cuts {}
    if {[info exists taken($index)]} {
      foreach item $taken($index) {
        lassign $item x1 y1 x2 y2
        if {$y1 < $high && $y2 > $low && $x2 > [$box xMin] && $x1 < [$box xMax]} {
          lappend cuts [list $x1 $x2]
        }
      }
    }
    set free {}
    set x [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x1 x2
      if {$x1 > $x} {
        lappend free [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$box xMax]} {
      lappend free [list $x [$box xMax]]
    }
    lappend rows [list $row $low $free]
  }
  return $rows
}

# Nearest free span of the given width to a point, on the site grid, with
# one site left clear at either end.
proc spare_find_span {rows x y width} {
  set best {}
  set best_cost 1e18
  foreach entry $rows {
    lassign $entry row low free
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set row_center [expr {$low + [[$row getSite] getHeight] / 2.0}]
    set dy [expr {abs($row_center - $y)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach stretch $free {
      lassign $stretch x1 x2
      set first [expr {$origin + int(ceil(double($x1 + $site_width - $origin) / $site_width)) * $site_width}]
      set last  [expr {$origin + int(floor(double($x2 - $site_width - $width - $origin) / $site_width)) * $site_width}]
      if {$last < $first} {
        continue
      }
      set want [expr {$origin + round(double($x - $width / 2.0 - $origin) / $site_width) * $site_width}]
      set at [expr {min(max($want, $first), $last)}]
      set cost [expr {$dy + abs($at + $width / 2.0 - $x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $at]
      }
    }
  }
  return $best
}

proc spare_take_span {rows row x1 x2} {
  set result {}
  foreach entry $rows {
    lassign $entry each low free
    if {$each eq $row} {
      set kept {}
      foreach stretch $free {
        lassign $stretch low_x high_x
        if {$x2 <= $low_x || $x1 >= $high_x} {
          lappend kept $stretch
          continue
        }
        if {$x1 > $low_x} {
          lappend kept [list $low_x $x1]
        }
        if {$x2 < $high_x} {
          lappend kept [list $x2 $high_x]
        }
      }
      set free $kept
    }
    lappend result [list $each $low $free]
  }
  return $result
}

# Groups at the points of an even grid over the core and at the named
# spots. Every input is tied low through the group's own tie cell, every
# output stays open, and the cells are fixed and kept from repair, so that
# a later metal-only change finds them where the plan puts them.
proc insert_spare_cells {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set prefix $::env(SPARE_PREFIX)

  set masters {}
  set width 0
  foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cells: no master $name"
    }
    lappend masters $master
    incr width [$master getWidth]
  }
  set tie_master [$db findMaster $::env(SPARE_TIE_LOW)]
  lappend masters $tie_master
  incr width [$tie_master getWidth]

  set core [$block getCoreArea]
  lassign $::env(SPARE_PITCH) pitch_x pitch_y
  set points {}
  for {set y [expr {[$core yMin] + $pitch_y * $dbu / 2.0}]} {$y < [$core yMax]} {set y [expr {$y + $pitch_y * $dbu}]} {
    for {set x [expr {[$core xMin] + $pitch_x * $dbu / 2.0}]} {$x < [$core xMax]} {set x [expr {$x + $pitch_x * $dbu}]} {
      lappend points [list grid $x $y]
    }
  }
  foreach spot $::env(SPARE_SPOTS) {
    lassign $spot label x y
    lappend points [list $label [expr {$x * $dbu}] [expr {$y * $dbu}]]
  }

  # Grid points fall on the partitions and macros at the top, so a point
  # only takes a span within a few rows of it and is dropped otherwise.
  set reach [expr {$::env(SPARE_REACH) * $dbu}]
  set rows [spare_free_rows]
  set index 0
  set dropped 0
  array set placed {}
  foreach point $points {
    lassign $point label x y
    set span [spare_find_span $rows $x $y $width]
    if {$span eq ""} {
      incr dropped
      continue
    }
    lassign $span row at
    set row_center [expr {[lindex [$row getOrigin] 1] + [[$row getSite] getHeight] / 2.0}]
    if {abs($row_center - $y) + abs($at + $width / 2.0 - $x) > $reach} {
      incr dropped
      continue
    }
    set rows [spare_take_span $rows $row $at [expr {$at + $width}]]

    set group "${prefix}${index}"
    set low_net [odb::dbNet_create $block ${group}_tie_low]
    set x_at $at
    foreach master $masters {
      set kind [string tolower [lindex [split [$master getName] _] 0]]
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $x_at [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      incr x_at [$master getWidth]
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {$master eq $tie_master && [$iterm isOutputSignal]} {
          $iterm connect $low_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      $inst setDoNotTouch 1
    }
    $low_net setDoNotTouch 1
    incr placed($label)
    incr index
  }

  global_connect
  set area [expr {double($width) * [$tie_master getHeight] * $index / ($dbu * $dbu)}]
  foreach label [lsort [array names placed]] {
    puts "spare cells: $placed($label) groups at $label"
  }
  puts [format "spare cells: %d groups of %d cells, %.1f um2, %d points dropped" \
    $index [llength $masters] $area $dropped]
}

# Spare cells keep their place and sizes through every later stage.
proc protect_spare_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
