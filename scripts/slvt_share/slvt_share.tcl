# ----------------------------------------------------------------------------
# slvt_share.tcl : SLVT share of the standard cells per level
# ----------------------------------------------------------------------------

source scripts/flat_timing/verdict.tcl
set name  "SLVT SHARE"
set stage $::env(STAGE)
set limit 28.0

# Standard cells are those with a signal pin, so taps, fillers and decaps
# are left out, as are the SRAMs and the partitions.
proc logic_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Placed instances without fill are the logic cells and the taps. Fill and
# decap cells are counted apart.
proc physical_kind {master} {
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    return tap
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    return fill
  }
  return other
}

array set placed {}
foreach level {fde_chan fde_top} {
  set database $::env(BUILD_ROOT)/$level/$stage.odb
  if {![file exists $database]} {
    unmeasured "SLVT share $level" "missing $database" "$limit%"
    continue
  }
  read_db $database
  set cells 0
  set slvt 0
  set taps 0
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
      switch [physical_kind $master] {
        tap  { incr taps }
        fill { incr fill }
      }
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  ord::clear
  set placed($level) [expr {$cells + $taps}]
  note [format "instances %s %s: %d logic cells and %d taps placed, %d fill and decap cells apart" \
    $level $stage $cells $taps $fill]

  if {$cells == 0} {
    unmeasured "SLVT share $level" "no standard cells in $database" "$limit%"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  item "SLVT share $level $stage" [expr {$share <= $limit}] \
    [format "%.2f%% (%d of %d cells)" $share $slvt $cells] "$limit%"
}

if {[info exists placed(fde_chan)] && [info exists placed(fde_top)]} {
  note [format "instances whole design %s: %d (8 x %d in the partitions and %d of the top's own)" \
    $stage [expr {8 * $placed(fde_chan) + $placed(fde_top)}] $placed(fde_chan) $placed(fde_top)]
}

finish $name
