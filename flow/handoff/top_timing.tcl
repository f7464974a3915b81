# Liberty model of the top at one corner, from both levels' netlists and parasitics, flat
source scripts/timing/kit.tcl

# The top's constraints without set_driving_cell, which write_timing_model would add into every arc
set source [open $::env(MODEL_SDC)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set sdc $::env(WORK)/$::env(MODEL).sdc
set kept [open $sdc w]
set command ""
foreach line $lines {
  append command $line "\n"
  if {![info complete $command]} continue
  if {![regexp {^\s*set_driving_cell\M} $command]} {
    puts -nonewline $kept $command
  }
  set command ""
}
close $kept
set ::env(SDC) $sdc

# We count the port budgets from the registers' mean clock arrival, as each level's views do. Counted from
# the ideal edge, the output arcs came out up to 76 ps shorter. The search for that mean over the 400,000
# flat registers takes about 11 minutes a corner.
set start [clock seconds]
set port_budgets 1
source scripts/timing/flat.tcl
puts "handoff: flat design read and constrained in [expr {[clock seconds] - $start}] s"

set start [clock seconds]
write_timing_model -library_name [string tolower $::env(MODEL)] -cell_name $::env(TOP) $::env(WORK)/$::env(MODEL).lib
puts "handoff: model written in [expr {[clock seconds] - $start}] s"
