# Clock insertion and skew across the hierarchy, from each clock's root port to its registers and SRAM clock pins
source scripts/timing/kit.tcl
set port_budgets 0
source scripts/timing/flat.tcl

set core_clock $::env(CORE_CLOCK)
set symbol_clocks $::env(SYMBOL_CLOCKS)

# Late arrival of the active edge, in ps; the SDC's late derate applies
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Registers at the RMMI transmit ports, taken before any arrival query, which frees the path objects
set tx_flops {}
foreach end [find_timing_paths -to [get_ports $::env(TX_PORTS)] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set launch [[[$end path] start_path] pin]
  dict lappend tx_flops [get_name [$end target_clk]] [get_full_name [get_pins -of_objects [$launch instance] -filter "is_clock"]]
}

set report [open $::env(REPORT) w]
puts $report "Clock insertion from the root port at $corner with the late derate, in ps"
puts $report [format "%-24s %6s %8s %8s %8s %8s %8s  %s" group sinks min max skew max_limit skew_limit latest_pin]

# One row: insertion of each pin from the root port
proc measure {label clock pins max_limit skew_limit} {
  if {![llength $pins]} {
    error "$label: no sink found"
  }
  set root [arrival [lindex [get_property [get_clocks $clock] sources] 0]]
  set latest ""
  set low inf
  set high -inf
  foreach pin $pins {
    set insertion [expr {[arrival $pin] - $root}]
    set low [expr {min($low, $insertion)}]
    if {$insertion > $high} {
      set high $insertion
      set latest [get_full_name $pin]
    }
  }
  set skew [expr {$high - $low}]
  puts $::report [format "%-24s %6d %8.1f %8.1f %8.1f %8s %8s  %s" $label [llength $pins] $low $high $skew $max_limit $skew_limit $latest]
  set pass [expr {$high <= $max_limit && ($skew_limit eq "-" || $skew <= $skew_limit)}]
  return [list $pass $high $skew $latest]
}

# all_registers -clock follows the core clock through the test_mode gate onto the hclk mux's
# scan input whatever the case analysis, so registers of another clock are left out
set other_pins {}
foreach clock [all_clocks] {
  if {[get_name $clock] eq $core_clock} continue
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set other_pins [get_full_name $pin] 1
  }
}
set core_pins {}
foreach pin [all_registers -clock [get_clocks $core_clock] -clock_pins] {
  if {![dict exists $other_pins [get_full_name $pin]]} {
    lappend core_pins $pin
  }
}

set pass 1
lassign [measure $core_clock $core_clock $core_pins $::env(CORE_MAX_PS) $::env(CORE_SKEW_PS)] ok core_high core_skew
set pass [expr {$pass && $ok}]

set symbol_high 0.0
set symbol_skew 0.0
set symbol_count 0
foreach clock [get_clocks $symbol_clocks] {
  set name [get_name $clock]
  lassign [measure $name $name [all_registers -clock $clock -clock_pins] $::env(SYMBOL_MAX_PS) $::env(SYMBOL_SKEW_PS)] ok high skew
  set pass [expr {$pass && $ok}]
  set symbol_high [expr {max($symbol_high, $high)}]
  set symbol_skew [expr {max($symbol_skew, $skew)}]
  incr symbol_count
}
if {!$symbol_count} {
  error "no symbol clock matches $symbol_clocks"
}

set tx_high 0.0
if {![dict size $tx_flops]} {
  error "no register drives $::env(TX_PORTS)"
}
dict for {clock pins} $tx_flops {
  lassign [measure "$clock TX port flops" $clock [get_pins [lsort -unique $pins]] $::env(TX_FLOP_MAX_PS) -] ok high
  set pass [expr {$pass && $ok}]
  set tx_high [expr {max($tx_high, $high)}]
}
close $report

verdict "clock_tree $corner" $pass [format \
  "%s insertion %.1f ps (limit %s), skew %.1f ps (limit %s); %d symbol clocks, worst insertion %.1f ps (limit %s), worst skew %.1f ps (limit %s); TX port flops %.1f ps (limit %s)" \
  $core_clock $core_high $::env(CORE_MAX_PS) $core_skew $::env(CORE_SKEW_PS) $symbol_count $symbol_high $::env(SYMBOL_MAX_PS) \
  $symbol_skew $::env(SYMBOL_SKEW_PS) $tx_high $::env(TX_FLOP_MAX_PS)]
