# ----------------------------------------------------------------------------
# expected.tcl : chain lengths for the shift testbench
# ----------------------------------------------------------------------------

lassign $argv netlist report block_report

proc read_chains {path} {
  set chains [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 1] in {port block}} {
      lassign $line chain input flops lockups cycles
      dict set chains $chain [list $flops $cycles]
    }
  }
  close $channel
  return $chains
}

# Every scan flop of the netlist must be in a chain of the report, or the
# report is older than the layout.
set channel [open $netlist]
set flops [regexp -all -line {^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s} [read $channel]]
close $channel
set chains [read_chains $report]
set stitched 0
dict for {chain entry} $chains {
  incr stitched [lindex $entry 0]
}
if {$stitched != $flops} {
  puts stderr "expected: $flops scan flops in $netlist, $stitched in $report"
  exit 1
}

# A chain through a hardened block first runs through both of the block's
# own chains.
set block_flops  0
set block_cycles 0
if {$block_report ne ""} {
  dict for {chain entry} [read_chains $block_report] {
    incr block_flops  [lindex $entry 0]
    incr block_cycles [lindex $entry 1]
  }
}

# Every scan flop has only an inverted output.
dict for {chain entry} $chains {
  lassign $entry chain_flops chain_cycles
  puts "+chain${chain}_length=[expr {$chain_cycles + $block_cycles}]"
  puts "+chain${chain}_invert=[expr {($chain_flops + $block_flops) % 2}]"
}
