# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to their ASAP7 scan twins
# ----------------------------------------------------------------------------

# DFFHQN and DFFLQN have a scan twin with the same QN output. Flops with an
# asynchronous set or reset have none and stay as they are.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
    return SDF${edge}${size}_$suffix
  }
  return ""
}

proc scan_area_of {inst} {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  return [expr {[$master getWidth] * [$master getHeight]}]
}

# The masters differ in pin count, so each flop is rebuilt under its own name,
# in its own group and place. SI stays open until the chains are stitched by
# location.
proc swap_scan_flops {scan_enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  array set swapped {H 0 L 0}
  array set kept {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[$master isSequential] && ![$master isBlock] && [$inst findITerm GCLK] eq "NULL"} {
        incr kept([$master getName])
      }
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "scan swap: no $twin for [$inst getName]"
    }
    set name   [$inst getName]
    set group  [$inst getGroup]
    set status [$inst getPlacementStatus]
    set origin [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    if {$status ne "NONE"} {
      $scan_flop setLocation {*}$origin
      $scan_flop setPlacementStatus $status
    }
    incr swapped([string index $twin 3])
  }

  puts "scan swap: $swapped(H) rising-edge and $swapped(L) falling-edge flops"
  foreach master [lsort [array names kept]] {
    puts "scan swap: $kept($master) $master kept out of the chains"
  }
}
