# Insertion of every clock of one mode, from its root port to its registers and SRAM clock pins, for the clock table
source scripts/timing/kit.tcl
set port_budgets 0
source scripts/timing/flat.tcl

set mode $::env(MODE)

# An ICG whose SE is held at 1 passes no edge in OpenSTA, so in shift the registers behind clock
# gates would have no arrival. scan_en is left free instead, as in the partition's shift views.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Late arrival of the rising edge, in ps; the SDC's late derate applies
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

set report [open $::env(REPORT) w]
puts $report "# clock sinks least most skew earliest_sink latest_sink: insertion from the root port at $corner in $mode, late, in ps"

set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    error "$name: no sink found"
  }
  set root [arrival [lindex [get_property $clock sources] 0]]
  set low inf
  set high -inf
  foreach pin $pins {
    set insertion [expr {[arrival $pin] - $root}]
    if {$insertion < $low} {
      set low $insertion
      set earliest [get_full_name $pin]
    }
    if {$insertion > $high} {
      set high $insertion
      set latest [get_full_name $pin]
    }
  }
  puts $report [list row $name [llength $pins] [format %.1f $low] [format %.1f $high] [format %.1f [expr {$high - $low}]] $earliest $latest]
  incr count
}
puts $report "clock_insertion $mode $corner: PASS $count clocks measured"
close $report
