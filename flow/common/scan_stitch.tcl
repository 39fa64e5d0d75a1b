# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by placement and by clock tree
# ----------------------------------------------------------------------------

# Lockup latches by the edge of the flop that follows them
set scan_lockup_master(rise) DLLx1_ASAP7_75t_L
set scan_lockup_master(fall) DHLx1_ASAP7_75t_L
set scan_port_buffer         BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc scan_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc scan_inst_xy {inst} {
  set box [$inst getBBox]
  return [list [scan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [scan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [scan_inst_xy [$iterm getInst]]
  }
  return [list [scan_microns $x] [scan_microns $y]]
}

proc scan_bterm_xy {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "scan stitch: port [$bterm getName] is not placed"
  }
  return [list [scan_microns $x] [scan_microns $y]]
}

proc scan_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Buffers and inverters, which synthesis puts after QN-only flops
proc scan_is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs  0
  set outputs 0
  foreach iterm [$inst getITerms] {
    incr inputs  [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_is_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Output net of a pin, made if the pin is open
proc scan_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name  "scan_net_[[$iterm getInst] getName]"
    regsub -all {[^A-Za-z0-9_]} $name {_} name
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc scan_carries {iterm clock} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [expr {[get_name $clock] in [lmap carried [get_property [get_pins $name] clocks] {get_name $carried}]}]
}

# Every functional clock is followed from its port through buffers,
# inverters, multiplexers and clock gates to the registers it clocks. A
# domain is the clock and the active edge at the register, so that a clock
# with two source ports is one domain.
proc scan_trace_domains {} {
  global scan_domain
  array unset scan_domain
  set block [ord::get_db_block]

  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set root    [get_name $clock]
      set visited [dict create]
      set pending [list [list [$bterm getNet] 0]]
      while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        if {[dict exists $visited [$net getName]]} {
          continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} {
            continue
          }
          set inst   [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          set gate_output [$inst findITerm GCLK]
          if {$gate_output ne "NULL"} {
            if {[$gate_output getNet] ne "NULL"} {
              lappend pending [list [$gate_output getNet] $inverted]
            }
            continue
          }
          if {[$master isSequential]} {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
              continue
            }
            set falling [regexp {^(SDFL|DFFL)} [$master getName]]
            set edge [expr {($falling ^ $inverted) ? "fall" : "rise"}]
            set name [$inst getName]
            if {[info exists scan_domain($name)] && $scan_domain($name) ne "$root:$edge"} {
              error "scan stitch: $name is clocked by $scan_domain($name) and $root:$edge"
            }
            set scan_domain($name) "$root:$edge"
            continue
          }
          # A multiplexer whose select is held by the mode passes one clock
          # alone, which the timer knows.
          set flips [regexp {^(INV|NAND|NOR|AOI|OAI|XNOR)} [$master getName]]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [scan_carries $output $clock]} {
              lappend pending [list [$output getNet] [expr {$inverted ^ $flips}]]
            }
          }
        }
      }
    }
  }
}

# A synchronizer's first stage takes its D from a register of another
# clock, through nothing but buffers and inverters.
proc scan_is_first_stage {inst} {
  global scan_domain
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[scan_is_repeater $source]} {
      set net [[scan_input_iterm $source] getNet]
      continue
    }
    set name [$source getName]
    if {![info exists scan_domain($name)]} {
      return 0
    }
    set root [lindex [split $scan_domain($name) :] 0]
    return [expr {$root ne [lindex [split $scan_domain([$inst getName]) :] 0]}]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Ordering by location
# ----------------------------------------------------------------------------

# Bands across the flops' extent, swept up or down, each band walked in the
# opposite direction to the one before. A band is sqrt(3 A / n) high, the
# usual choice for a strip tour of n flops over an area A.
proc scan_snake {insts direction} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set x_min 1e9
  set x_max -1e9
  set y_min 1e9
  set y_max -1e9
  foreach inst $insts {
    lassign [scan_inst_xy $inst] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {max(1.0, ($x_max - $x_min) * ($y_max - $y_min))}]
  set band [expr {max(0.54, sqrt(3.0 * $area / [llength $insts]))}]

  set keyed {}
  foreach inst $insts {
    lassign [scan_inst_xy $inst] x y
    if {$direction eq "up"} {
      set index [expr {int(($y - $y_min) / $band)}]
    } else {
      set index [expr {int(($y_max - $y) / $band)}]
    }
    set along [expr {($index % 2) ? -$x : $x}]
    lappend keyed [list $index $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A segment that starts and ends on the same side of its flops is walked
# down one half and back up the other. Otherwise it is swept from start
# to end.
proc scan_path_order {insts start end} {
  set y_min 1e9
  set y_max -1e9
  set xs {}
  foreach inst $insts {
    lassign [scan_inst_xy $inst] x y
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    lappend xs $x
  }
  set middle [expr {($y_min + $y_max) / 2.0}]
  set start_high [expr {[lindex $start 1] > $middle}]
  set end_high   [expr {[lindex $end 1] > $middle}]
  set away [expr {$start_high ? "down" : "up"}]
  set back [expr {$start_high ? "up" : "down"}]

  if {$start_high != $end_high} {
    return [scan_snake $insts $back]
  }

  set median [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $insts {
    if {[lindex [scan_inst_xy $inst] 0] < $median} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  if {[lindex $start 0] <= [lindex $end 0]} {
    return [concat [scan_snake $west $away] [scan_snake $east $back]]
  }
  return [concat [scan_snake $east $away] [scan_snake $west $back]]
}

# The main domain keeps its order along the path. Each other clock is
# moved in as one run, rising edges ahead of falling, at the place where
# the path passes the middle of its flops, and never first or last.
proc scan_group_domains {ordered main_domain} {
  global scan_domain
  set main {}
  set position 0
  foreach inst $ordered {
    set domain $scan_domain([$inst getName])
    if {$domain eq $main_domain} {
      lappend main $inst
      incr position
    } else {
      set root [lindex [split $domain :] 0]
      lappend runs($root,$domain) $inst
      lappend places($root) $position
    }
  }
  if {[llength $main] < 2 && [array size runs] > 0} {
    error "scan stitch: a segment needs two $main_domain flops around its other clocks"
  }

  set inserts {}
  foreach root [array names places] {
    set spots [lsort -integer $places($root)]
    set at [lindex $spots [expr {[llength $spots] / 2}]]
    set at [expr {min(max($at, 1), [llength $main] - 1)}]
    set run {}
    foreach edge {rise fall} {
      if {[info exists runs($root,$root:$edge)]} {
        set run [concat $run $runs($root,$root:$edge)]
      }
    }
    lappend inserts [list $at $run]
  }
  foreach insert [lsort -integer -decreasing -index 0 $inserts] {
    lassign $insert at run
    set main [concat [lrange $main 0 [expr {$at - 1}]] $run [lrange $main $at end]]
  }
  return $main
}

# A run that ends at a lockup latch or at the scan output must not end on
# a synchronizer's first stage. The last flop of the run that is not one
# is moved to its end.
proc scan_mend_run_ends {chain} {
  global scan_domain
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $chain $index]
    set domain $scan_domain([$inst getName])
    set last [expr {$index == $count - 1 || $scan_domain([[lindex $chain [expr {$index + 1}]] getName]) ne $domain}]
    if {!$last || ![scan_is_first_stage $inst]} {
      continue
    }
    set from $index
    while {$from > 0 && $scan_domain([[lindex $chain [expr {$from - 1}]] getName]) eq $domain} {
      incr from -1
      if {![scan_is_first_stage [lindex $chain $from]]} {
        set moved [lindex $chain $from]
        set chain [lreplace $chain $from $from]
        set chain [linsert $chain $index $moved]
        break
      }
    }
    if {[scan_is_first_stage [lindex $chain $index]]} {
      error "scan stitch: run ending at $inst holds only synchronizer first stages"
    }
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Ordering along the clock trees
# ----------------------------------------------------------------------------

# The net one level up the tree: the input of the buffer or inverter that
# drives a clock net, or the clock input of the gate. The root multiplexer
# and the ports end the walk.
proc scan_clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[$inst findITerm GCLK] ne "NULL"} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return [[scan_input_iterm $inst] getNet]
  }
  return ""
}

proc scan_net_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [scan_inst_xy [$driver getInst]]
}

# Flops in the order of a walk over their clock tree. The walk enters the
# nearest unvisited branch each time, and within a leaf goes from flop to
# nearest flop, so that neighbours share a leaf wherever they can and the
# branches they do not share are as short as the tree allows.
proc scan_tree_order {insts start_xy} {
  global scan_tree_children scan_tree_flops scan_tree_order scan_tree_here
  array unset scan_tree_children
  array unset scan_tree_flops
  set scan_tree_order {}
  set scan_tree_here  $start_xy

  set nets [dict create]
  foreach inst $insts {
    set leaf [[$inst findITerm CLK] getNet]
    lappend scan_tree_flops([$leaf getName]) $inst
    dict set nets [$leaf getName] $leaf
  }
  set has_parent [dict create]
  foreach name [dict keys $nets] {
    set child [dict get $nets $name]
    set parent [scan_clock_parent $child]
    while {$parent ne ""} {
      dict set has_parent [$child getName] 1
      set known [dict exists $nets [$parent getName]]
      if {![info exists scan_tree_children([$parent getName])]
          || [$child getName] ni [lmap net $scan_tree_children([$parent getName]) {$net getName}]} {
        lappend scan_tree_children([$parent getName]) $child
      }
      dict set nets [$parent getName] $parent
      if {$known} {
        break
      }
      set child  $parent
      set parent [scan_clock_parent $child]
    }
  }
  set roots {}
  foreach name [dict keys $nets] {
    if {![dict exists $has_parent $name]} {
      lappend roots [dict get $nets $name]
    }
  }
  scan_tree_visit_nearest $roots
  if {[llength $scan_tree_order] != [llength $insts]} {
    error "scan stitch: the tree walk reached [llength $scan_tree_order] of [llength $insts] flops"
  }
  return $scan_tree_order
}

proc scan_tree_visit_nearest {nets} {
  global scan_tree_here
  while {[llength $nets] > 0} {
    set best 0
    set best_distance 1e12
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set xy [scan_net_xy [lindex $nets $index]]
      if {$xy ne "" && [scan_distance $scan_tree_here $xy] < $best_distance} {
        set best $index
        set best_distance [scan_distance $scan_tree_here $xy]
      }
    }
    set net [lindex $nets $best]
    set nets [lreplace $nets $best $best]
    scan_tree_visit $net
  }
}

proc scan_tree_visit {net} {
  global scan_tree_children scan_tree_flops scan_tree_order scan_tree_here
  set name [$net getName]
  if {[info exists scan_tree_flops($name)]} {
    set left $scan_tree_flops($name)
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e12
      for {set index 0} {$index < [llength $left]} {incr index} {
        set distance [scan_distance $scan_tree_here [scan_inst_xy [lindex $left $index]]]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend scan_tree_order $inst
      set scan_tree_here [scan_inst_xy $inst]
    }
  }
  if {[info exists scan_tree_children($name)]} {
    scan_tree_visit_nearest $scan_tree_children($name)
  }
}

# A segment runs from its start to its end in whichever direction needs
# the shorter wire at both ends.
proc scan_orient {ordered start end} {
  set first [scan_inst_xy [lindex $ordered 0]]
  set last  [scan_inst_xy [lindex $ordered end]]
  if {[scan_distance $start $last] + [scan_distance $first $end]
      < [scan_distance $start $first] + [scan_distance $last $end]} {
    return [lreverse $ordered]
  }
  return $ordered
}

# Each other clock joins the main order as one run, rising edges ahead of
# falling and each in its own tree's order, beside the main flop nearest to
# the run's first flop, and never first or last.
proc scan_insert_domains {main runs} {
  foreach run $runs {
    set first [scan_inst_xy [lindex $run 0]]
    set at 1
    set best_distance 1e12
    for {set index 1} {$index < [llength $main]} {incr index} {
      set distance [scan_distance $first [scan_inst_xy [lindex $main $index]]]
      if {$distance < $best_distance} {
        set at $index
        set best_distance $distance
      }
    }
    set main [concat [lrange $main 0 [expr {$at - 1}]] $run [lrange $main $at end]]
  }
  return $main
}

# ----------------------------------------------------------------------------
# Unstitching
# ----------------------------------------------------------------------------

proc scan_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# Takes every chain apart for a new order: the scan inputs, the lockup
# latches, the buffers that served the chains alone, and each scan output's
# link to the chain's last cell, which is kept to be joined again.
proc unstitch_scan_chains {} {
  global scan_chain_sink
  array unset scan_chain_sink
  set block [ord::get_db_block]
  set loose {}

  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      error "scan stitch: [$bterm getName] has no port buffer"
    }
    set sink [scan_input_iterm [$driver getInst]]
    while {1} {
      set net [$sink getNet]
      set source [$net getFirstOutput]
      if {$source eq "NULL"} {
        error "scan stitch: the chain of [$bterm getName] has no driver"
      }
      if {![scan_is_buffer [$source getInst]] || [scan_load_count $net] != 1} {
        break
      }
      set sink [scan_input_iterm [$source getInst]]
    }
    lappend loose [[$sink getNet] getName]
    $sink disconnect
    set scan_chain_sink($index) $sink
  }

  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend loose [[$si getNet] getName]
        $si disconnect
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $output
    lappend loose [[[$inst findITerm D] getNet] getName]
    odb::dbInst_destroy $inst
  }

  # Buffers left with no load go, back to the first cell that still
  # drives something.
  set removed 0
  while {[llength $loose] > 0} {
    set loose [lassign $loose name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [scan_load_count $net] > 0} {
      continue
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      continue
    }
    set inst [$source getInst]
    if {![scan_is_buffer $inst] || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      continue
    }
    set input_net [[scan_input_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend loose [$input_net getName]
    }
  }
  puts "scan stitch: [array size scan_chain_sink] chains taken apart, $removed buffers of theirs removed"
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# From a scan input, through port buffers and hardened blocks' chains, to
# the net that the block level's own segment continues. Returns the net,
# its location and whether it leaves a block.
proc scan_segment_source {bterm} {
  set net      [$bterm getNet]
  set location [scan_bterm_xy $bterm]
  set in_block 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        set output [$inst findITerm "scan_out\[$bit\]"]
        set next     [scan_net_of $output]
        set location [scan_iterm_xy $output]
        set in_block 1
        break
      }
      if {[scan_is_buffer $inst]} {
        set next [[scan_output_iterm $inst] getNet]
        break
      }
    }
    if {$next eq ""} {
      return [list $net $location $in_block]
    }
    set net $next
  }
}

# The scan output is tied low before stitching. The tie is found behind the
# port's buffers and the chain's last net takes its place.
proc scan_drive_output {bterm net} {
  global scan_port_buffer scan_chain_sink
  set block [ord::get_db_block]
  regexp {\[([0-9]+)\]$} [$bterm getName] -> index
  if {[info exists scan_chain_sink($index)]} {
    $scan_chain_sink($index) connect $net
    return
  }
  set load_net [$bterm getNet]
  while {1} {
    set driver [$load_net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} {
      break
    }
    set input [scan_input_iterm $inst]
    set input_net [$input getNet]
    set source [$input_net getFirstOutput]
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $net
      scan_remove_idle_tie [$source getInst]
      return
    }
    set load_net $input_net
  }
  if {![string match TIE* [[$inst getMaster] getName]]} {
    error "scan stitch: [$bterm getName] is driven by [$inst getName], not by a tie"
  }
  $driver disconnect
  scan_remove_idle_tie $inst
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] \
    "scan_out_buffer_[$bterm getId]"]
  lassign [scan_bterm_xy $bterm] x y
  scan_place_at $buffer $x $y
  [scan_input_iterm $buffer] connect $net
  [scan_output_iterm $buffer] connect $load_net
}

proc scan_remove_idle_tie {inst} {
  set output [scan_output_iterm $inst]
  set net [$output getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    return
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      return
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# New cells are set down inside the core, and detailed placement
# legalizes them with the rest.
proc scan_place_at {inst x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set px [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set py [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------

# A lockup latch holds the shifted bit for half a cycle, so that a clock
# tree that is late against the other cannot let a bit race through. It is
# closed on the edge at which the next flop captures and takes the clock of
# the flop before it, or of the next flop where the one before sits in a
# hardened block.
proc scan_add_lockup {chain_index net clock_net edge x y} {
  global scan_lockup_master scan_lockups
  set block  [ord::get_db_block]
  set name   "scan_lockup_${chain_index}_[llength $scan_lockups($chain_index)]"
  set latch  [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master($edge)] $name]
  scan_place_at $latch $x $y
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  lappend scan_lockups($chain_index) $name
  return $output
}

proc scan_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc stitch_scan_chains {{order location}} {
  global scan_domain scan_lockups
  set block [ord::get_db_block]

  scan_trace_domains

  # Scan flops and their domains
  set flops {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set name [$inst getName]
    if {![info exists scan_domain($name)]} {
      error "scan stitch: no functional clock reaches $name"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan stitch: $name is stitched already"
    }
    lappend flops $inst
    lappend members($scan_domain($name)) $inst
  }
  set main_domain ""
  foreach domain [array names members] {
    if {$main_domain eq "" || [llength $members($domain)] > [llength $members($main_domain)]} {
      set main_domain $domain
    }
  }

  # Chains in the order of their scan outputs from west to east
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend chains [list $index [lindex [scan_bterm_xy $bterm] 0]]
    }
  }
  set chains [lsort -real -index 1 $chains]
  set chain_count [llength $chains]
  if {$chain_count == 0} {
    error "scan stitch: no scan_out ports"
  }

  if {$order eq "tree"} {
    # Segments of equal length along the main clock's tree, from the west
    # end of the chains on. Each other clock goes whole to the segment of the
    # main flop nearest the middle of its flops.
    set first_chain_start [lindex [scan_segment_source \
      [$block findBTerm "scan_in\[[lindex [lindex $chains 0] 0]\]"]] 1]
    set walk [scan_tree_order $members($main_domain) $first_chain_start]
    set total [llength $flops]
    set share [expr {double($total) / $chain_count}]
    for {set segment 0} {$segment < $chain_count} {incr segment} {
      set quota($segment) [expr {int(round(($segment + 1) * $share)) - int(round($segment * $share))}]
      set segment_flops($segment) {}
    }
    set main_share [expr {double([llength $walk]) / $chain_count}]
    foreach root_domain [array names members] {
      set root [lindex [split $root_domain :] 0]
      if {$root ne [lindex [split $main_domain :] 0]} {
        lappend roots($root) $root_domain
      }
    }
    foreach root [array names roots] {
      set x 0.0
      set y 0.0
      set count 0
      foreach domain $roots($root) {
        foreach inst $members($domain) {
          lassign [scan_inst_xy $inst] flop_x flop_y
          set x [expr {$x + $flop_x}]
          set y [expr {$y + $flop_y}]
          incr count
        }
      }
      set middle [list [expr {$x / $count}] [expr {$y / $count}]]
      set rank 0
      set best_distance 1e12
      for {set index 0} {$index < [llength $walk]} {incr index} {
        set distance [scan_distance $middle [scan_inst_xy [lindex $walk $index]]]
        if {$distance < $best_distance} {
          set rank $index
          set best_distance $distance
        }
      }
      set segment [expr {min($chain_count - 1, int($rank / $main_share))}]
      set run {}
      foreach edge {rise fall} {
        if {[info exists members($root:$edge)]} {
          set run [concat $run [scan_tree_order $members($root:$edge) $middle]]
        }
      }
      lappend segment_runs($segment) $run
      incr quota($segment) [expr {-[llength $run]}]
    }
    set segment 0
    foreach inst $walk {
      while {$segment < $chain_count - 1 && $quota($segment) <= 0} {
        incr segment
      }
      lappend segment_flops($segment) $inst
      incr quota($segment) -1
    }
  } else {
    # Segments of equal length by location. Each other clock goes whole to the
    # segment that holds the middle of its flops, and the main clock's flops
    # fill the segments from west to east.
    set by_x {}
    foreach inst $flops {
      lappend by_x [list [lindex [scan_inst_xy $inst] 0] $inst]
    }
    set by_x [lsort -real -index 0 $by_x]
    set total [llength $flops]
    set share [expr {double($total) / $chain_count}]
    for {set segment 0} {$segment < $chain_count} {incr segment} {
      set quota($segment) [expr {int(round(($segment + 1) * $share)) - int(round($segment * $share))}]
      set segment_flops($segment) {}
    }
    foreach root_domain [array names members] {
      set root [lindex [split $root_domain :] 0]
      if {$root eq [lindex [split $main_domain :] 0]} {
        continue
      }
      lappend roots($root) $root_domain
    }
    foreach root [array names roots] {
      set xs {}
      foreach domain $roots($root) {
        foreach inst $members($domain) {
          lappend xs [lindex [scan_inst_xy $inst] 0]
        }
      }
      set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
      set rank 0
      foreach entry $by_x {
        if {[lindex $entry 0] >= $middle} {
          break
        }
        incr rank
      }
      set segment [expr {min($chain_count - 1, int($rank / $share))}]
      foreach domain $roots($root) {
        set segment_flops($segment) [concat $segment_flops($segment) $members($domain)]
        incr quota($segment) [expr {-[llength $members($domain)]}]
      }
    }
    set segment 0
    foreach entry $by_x {
      set inst [lindex $entry 1]
      if {$scan_domain([$inst getName]) ne $main_domain} {
        continue
      }
      while {$segment < $chain_count - 1 && $quota($segment) <= 0} {
        incr segment
      }
      lappend segment_flops($segment) $inst
      incr quota($segment) -1
    }
  }

  # Report
  set report_dir $::env(BUILD_DIR)/reports
  file mkdir $report_dir
  set report [open $report_dir/scan_chains.rpt w]
  foreach domain [lsort [array names members]] {
    puts $report [format "%-6s %-24s %d flops" domain $domain [llength $members($domain)]]
  }
  puts $report [format "%-6s %-8s %-7s %-7s %-9s %-10s %-8s %s" \
    chain input flops lockups cycles inversion wire_um "first and last flop"]

  set segment 0
  foreach chain $chains {
    set chain_index [lindex $chain 0]
    set scan_lockups($chain_index) {}
    set in_port  [$block findBTerm "scan_in\[$chain_index\]"]
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    lassign [scan_segment_source $in_port] net start_xy from_block

    if {$order eq "tree"} {
      set ordered [scan_orient $segment_flops($segment) $start_xy [scan_bterm_xy $out_port]]
      set runs {}
      if {[info exists segment_runs($segment)]} {
        set runs $segment_runs($segment)
      }
      set ordered [scan_insert_domains $ordered $runs]
    } else {
      set ordered [scan_path_order $segment_flops($segment) $start_xy [scan_bterm_xy $out_port]]
      set ordered [scan_group_domains $ordered $main_domain]
    }
    set ordered [scan_mend_run_ends $ordered]
    if {$scan_domain([[lindex $ordered 0] getName]) ne $main_domain
        || $scan_domain([[lindex $ordered end] getName]) ne $main_domain} {
      error "scan stitch: chain $chain_index must start and end on $main_domain"
    }

    # Flop by flop, with a lockup latch wherever the clock or edge changes
    set previous       ""
    set previous_xy    $start_xy
    set previous_clock ""
    set half_cycles    0
    set wire           0.0
    foreach inst $ordered {
      set domain [split $scan_domain([$inst getName]) :]
      set edge   [lindex $domain 1]
      set clock_net [[$inst findITerm CLK] getNet]
      set inst_xy [scan_inst_xy $inst]
      set wire [expr {$wire + [scan_distance $previous_xy $inst_xy]}]
      # A latch stands beside the flop whose clock it takes, since once the
      # trees stand its clock pin joins that flop's leaf.
      if {$previous eq "" && $from_block} {
        set net [scan_add_lockup $chain_index $net $clock_net $edge {*}$inst_xy]
      } elseif {$previous ne "" && $scan_domain([$previous getName]) ne $scan_domain([$inst getName])} {
        set net [scan_add_lockup $chain_index $net $previous_clock $edge {*}$previous_xy]
        if {[lindex [split $scan_domain([$previous getName]) :] 1] eq "rise" && $edge eq "fall"} {
          incr half_cycles
        }
      }
      [$inst findITerm SI] connect $net
      set net            [scan_net_of [$inst findITerm QN]]
      set previous       $inst
      set previous_xy    $inst_xy
      set previous_clock $clock_net
    }
    scan_drive_output $out_port $net
    set wire [expr {$wire + [scan_distance $previous_xy [scan_bterm_xy $out_port]]}]

    # A rising flop followed by a falling one passes the bit on within the
    # same cycle, so each such change is one shift cycle fewer.
    set length [llength $ordered]
    puts $report [format "%-6s %-8s %-7d %-7d %-9d %-10s %-8.0f %s %s" \
      $chain_index [expr {$from_block ? "block" : "port"}] $length \
      [llength $scan_lockups($chain_index)] [expr {$length - $half_cycles}] \
      [expr {$length % 2 ? "odd" : "even"}] $wire [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    foreach name $scan_lockups($chain_index) {
      set latch [$block findInst $name]
      puts $report [format "%-6s lockup %s %s clocked by %s" $chain_index $name \
        [[$latch getMaster] getName] [[[$latch findITerm CLK] getNet] getName]]
    }
    puts "scan stitch: chain $chain_index, $length flops, [llength $scan_lockups($chain_index)] lockup latches"
    incr segment
  }
  close $report
}
