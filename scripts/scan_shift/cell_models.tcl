# ----------------------------------------------------------------------------
# cell_models.tcl : kit cell models for every threshold flavor
# ----------------------------------------------------------------------------

lassign $argv model_dir output_file

# The kit ships RVT models only. The LVT and SLVT cells share their
# function, so each module is repeated under those names.
set flavors {R L SL}

# Register and latch outputs get 10 ps. Without it, a flop behind a clock
# gate sees its neighbour's new value in the same time step, and the chain
# loses a bit.
set output_delay 0.01

set output [open $output_file w]
foreach path [lsort [glob $model_dir/asap7sc7p5t_*_RVT_*.v]] {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[string match *_SEQ_* [file tail $path]]} {
    regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text "\\1buf #$output_delay (\\2, \\3);" text
  }
  foreach flavor $flavors {
    puts $output [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavor"]
  }
}

# Taps and fill have no function.
set channel [open $model_dir/empty.v]
puts $output [read $channel]
close $channel
close $output
