# ----------------------------------------------------------------------------
# layout_figures.tcl : instance kinds, scan membership and clock gating
# ----------------------------------------------------------------------------

set level  $::env(LEVEL)
set output [open $::env(OUTPUT_FILE) w]
read_db $::env(BUILD_ROOT)/$level/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Instance kinds
# ----------------------------------------------------------------------------

# Names that the flow's own steps give their cells. Anything else is
# synthesized logic, sorted by its master.
set name_kinds {
  {^spare_}                                 spare
  {^scan_lockup_}                           lockup
  {^scan_out_buffer_}                       scan_buffer
  {^hold[0-9]+$}                            hold
  {^(clkbuf_|clone_|clock_buffer_|ring_tap|ring_delay|clkload)} clock_tree
  {^(input|output)[0-9]+$}                  port_buffer
  {^(rebuffer|load_slew|wire|split)[0-9]+$} repeater
  {^remap[0-9]+$}                           remapped
  {^PHY_EDGE_ROW_}                          endcap
  {^TAP_TAPCELL_ROW_}                       tap
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc instance_kind {inst} {
  global name_kinds
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    return fill
  }
  foreach {pattern kind} $name_kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  if {[string match TAPCELL* $master_name]} {
    return tap
  }
  if {[string match TIE* $master_name]} {
    return tie
  }
  if {[string match ICG* $master_name]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return flop
  }
  return logic
}

array set kinds {}
foreach inst [$block getInsts] {
  set kind [instance_kind $inst]
  set kind_of([$inst getName]) $kind
  incr kinds($kind)
  if {$kind eq "macro"} {
    incr macros([[$inst getMaster] getName])
  }
}
foreach kind [lsort [array names kinds]] {
  puts $output [join [list kind $kind $kinds($kind)] \t]
}
foreach master [lsort [array names macros]] {
  puts $output [join [list macro $master $macros($master)] \t]
}

# ----------------------------------------------------------------------------
# Registers outside the chains
# ----------------------------------------------------------------------------

# A register is in a chain once its SI pin is connected. Clock gates and
# lockup latches are not registers here.
set registers {}
foreach inst [$block getInsts] {
  set kind $kind_of([$inst getName])
  if {$kind ni {flop spare}} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  lappend registers $inst
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts $output [join [list outside [$inst getName] [[$inst getMaster] getName]] \t]
  }
}

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers behind each gate, through the clock tree's buffers and inverters
set gated 0
set gates 0
set gates_on_scan_en 0
foreach inst [$block getInsts] {
  if {$kind_of([$inst getName]) ne "clock_gate"} {
    continue
  }
  incr gates
  set pending [list [[$inst findITerm GCLK] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {$kind_of([$sink getName]) in {flop spare}} {
          incr gated
        }
      } elseif {![$master isSequential] && [is_repeater $master]} {
        lappend pending [output_net $sink]
      }
    }
  }

  # The test enable is traced back through buffers to its port.
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      if {[[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
        incr gates_on_scan_en
      }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
      break
    }
    set net [[lindex [lsearch -all -inline -not [lmap iterm [[$driver getInst] getITerms] \
      {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}] 0] getNet]
  }
}
puts $output [join [list gating [llength $registers] $gated $gates $gates_on_scan_en] \t]

# ----------------------------------------------------------------------------
# Hold buffers by the pin they delay
# ----------------------------------------------------------------------------

# Each hold buffer is followed through further repair cells to the pins
# at the end of its net, and counted by the kind of the first such pin.
foreach inst [$block getInsts] {
  if {$kind_of([$inst getName]) ne "hold"} {
    continue
  }
  set target other
  set net [output_net $inst]
  set steps 0
  while {$net ne "NULL" && $steps < 64} {
    incr steps
    if {[llength [$net getBTerms]] > 0} {
      set target port
      break
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set sink_kind $kind_of([$sink getName])
      if {$sink_kind in {hold repeater port_buffer}} {
        set next [output_net $sink]
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$sink_kind eq "macro"} {
        set target [expr {[[$sink getMaster] getName] eq "fde_chan" ? "partition" : "sram"}]
      } elseif {$sink_kind eq "lockup"} {
        set target scan
      } elseif {$pin eq "SI"} {
        set target scan
      } elseif {[[$sink getMaster] isSequential]} {
        set target data
      } else {
        set target logic
      }
      set next NULL
      break
    }
    if {$target ne "other"} {
      break
    }
    set net $next
  }
  incr hold_targets($target)
}
foreach target [lsort [array names hold_targets]] {
  puts $output [join [list hold_target $target $hold_targets($target)] \t]
}

close $output
puts "layout figures: $level written"
