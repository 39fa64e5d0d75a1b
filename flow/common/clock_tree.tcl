# ----------------------------------------------------------------------------
# clock_tree.tcl : clock network queries, Vt swaps and SRAM clock pins
# ----------------------------------------------------------------------------

# Cells between a clock port and its registers, clock gates and blocks
proc clock_path_cells {port} {
  set block [ord::get_db_block]
  set cells {}
  set visited [dict create]
  set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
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
      if {[$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Each cell to the same cell of another threshold flavour (L, R or SL)
proc swap_vt {insts flavour} {
  set db [ord::get_db]
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$flavour" twin
    if {$twin ne $name && [$db findMaster $twin] ne "NULL"} {
      replace_cell [$inst getName] $twin
    }
  }
}

# Latest arrival of a clock at its registers, from the clock's source, with
# falling-edge registers counted from their own edge. A level whose lane
# clocks only pass into blocks has no such registers.
proc report_clock_insertion {clock_name limit} {
  set clock  [get_clocks $clock_name]
  set period [get_property $clock period]
  set latest 0.0
  set sinks  0
  foreach edge {rise fall} {
    set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_$edge]
      if {[string is double -strict $arrival]} {
        set latest [expr {max($latest, $arrival - $offset)}]
        incr sinks
      }
    }
  }
  if {$sinks == 0} {
    puts "clock insertion $clock_name: no registers at this level"
  } else {
    puts [format "clock insertion %s: %.1f ps at %d registers (limit %.1f ps)" $clock_name $latest $sinks $limit]
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each gate goes to the middle of the registers that its output clocks and
# is locked there. The caller sets it free again after placement.
proc hold_clock_gates_at_sinks {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set x 0.0
    set y 0.0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
    if {$sinks == 0} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x / $sinks - [$master getWidth] / 2.0)}] \
                      [expr {round($y / $sinks - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus LOCKED
    lappend gates $inst
  }
  return $gates
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, well
# ahead of the registers, so their clock pins are taken off the clock net
# before the tree and joined to the nearest ungated leaf after it.
proc detach_macro_clocks {masters pin_names} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {[$iterm getNet] eq "NULL"} {
        error "clock tree: [$inst getName]/$pin_name has no net"
      }
      $iterm disconnect
      lappend detached [list $inst $pin_name]
    }
  }
  return $detached
}

# Each macro gets a buffer of its own on the nearest leaf, since its clock
# pins load a leaf far more than a register does.
proc attach_macro_clocks {detached source_port buffer_master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set leaves [clock_leaf_nets $source_port]
  foreach entry $detached {
    lassign $entry inst pin_name
    dict lappend pins_of $inst $pin_name
  }
  dict for {inst pin_names} $pins_of {
    set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net $leaves {
      lassign [[$net getFirstOutput] getAvgXY] found x y
      if {!$found} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock tree: no leaf of $source_port for [$inst getName]"
    }
    set loads {}
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $best
      lappend loads [get_pins [$inst getName]/$pin_name]
    }
    regsub -all {[^A-Za-z0-9_]} [$inst getName] {_} label
    insert_buffer -buffer_cell $buffer_master -load_pins $loads \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name clock_buffer_$label -net_name clock_net_$label
    puts [format "clock tree: %s on %s through its own buffer, %.1f um from the leaf driver" [$inst getName] \
      [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}

# Nets from a clock port through buffers, inverters and the copies of its
# multiplexer, but not through clock gates, that reach a register clock pin
proc clock_leaf_nets {source_port} {
  set block [ord::get_db_block]
  set leaves {}
  set visited [dict create]
  set nets [list [[$block findBTerm $source_port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set is_leaf 1
        }
        continue
      }
      if {![regexp {^(BUF|INV|AO22)} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$is_leaf && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hold uncertainty of macro clock pins during repair, in place of their
# clock's, so that repair keeps more hold in hand at the macro inputs
proc pad_macro_hold {masters pin_names uncertainty} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    foreach pin_name $pin_names {
      lappend pins [get_pins $name/$pin_name]
    }
  }
  set_clock_uncertainty -hold $uncertainty $pins
  return [llength $pins]
}
