# Gray pointer buses of the partition: data delay of each bit and skew between the bits of a bus
source scripts/timing/kit.tcl

read_verilog [need_file $::env(PORT_NETLIST)]
link_design $::env(PARTITION)
read_spef [need_file $::env(PORT_SPEF)]
set ::clock_tree_built 1
read_sdc [need_file $::env(PORT_SDC)]
set_propagated_clock [all_clocks]

set max_delay $::env(MAX_DELAY_PS)
set max_skew $::env(MAX_SKEW_PS)
set judged [expr {$::env(JUDGE) eq "1"}]

# Bounded crossings in the SDC: launch clock and synchronizer
set sdc [read [open $::env(PORT_SDC)]]
set bounds {}
set command ""
foreach line [split $sdc \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*set_max_delay\s} $command] && [string match *-ignore_clock_latency* $command]
      && [regexp {\-from \[get_clocks (\S+)\] -to \[get_cells ([^\]\s]+)\]} $command -> clock pattern]} {
    lappend bounds $clock $pattern
  }
  set command ""
}

# Give the early side a bound of its own so that each bit's early data delay can be read, as the late one is
# under set_max_delay. Done before any timing query: a search after the exceptions change frees earlier paths.
foreach {clock pattern} $bounds {
  unset_path_exceptions -hold -from [get_clocks $clock] -to [get_cells $pattern]
  set_min_delay 0 -ignore_clock_latency -from [get_clocks $clock] -to [get_cells $pattern]
}

# First stage of a synchronizer: the flops whose D is launched by the other clock
proc first_stage {clock pattern} {
  set bits {}
  foreach cell [get_cells -quiet $pattern] {
    set ends [find_timing_paths -from [get_clocks $clock] -to [get_pins -of_objects $cell -filter "direction == input"] \
      -path_delay max -group_path_count 10 -endpoint_path_count 1]
    if {[llength $ends]} {
      lappend bits $cell
    }
  }
  return $bits
}

# Every bounded synchronizer with more than one first-stage flop carries a Gray position; the
# single-bit ones carry levels. A bus is named after its synchronizer.
set buses {}
foreach {clock pattern} $bounds {
  set bits [first_stage $clock $pattern]
  if {[llength $bits] > 1} {
    dict set buses [regsub {\.stage\*$} $pattern ""] [list $clock $pattern $bits]
  }
}
if {![dict size $buses]} {
  error "no bounded multi-bit synchronizer in $::env(PORT_SDC)"
}

# Each bit: launch clock arrival and data delay, late and early
set report [open $::env(REPORT) w]
puts $report "Gray buses at $corner, in ps: launch clock arrival plus data delay (clock to capture D)"
puts $report [format "%-26s %-58s %-58s %8s %8s %8s %8s" bus launch capture clock_late data_late clock_early data_early]
set worst_delay 0.0
set worst_skew 0.0
set summary {}
set pass 1
dict for {name group} $buses {
  lassign $group clock pattern bits
  set late {}
  set early {}
  set delays {}
  set capture_clock ""
  foreach bit $bits {
    set arrivals {}
    foreach side {max min} {
      set ends [find_timing_paths -from [get_clocks $clock] -to $bit -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay]} {
        error "$name: no bounded $side path into [get_full_name $bit]"
      }
      # Read the path before the clock arrival: that query frees the path objects
      set end [lindex $ends 0]
      set capture_clock [get_name [$end target_clk]]
      set launch [[[[$end path] start_path] pin] instance]
      if {$side eq "max"} {
        set launch_name [get_full_name $launch]
      }
      set data_arrival [sta::time_sta_ui [$end data_arrival_time]]
      set clock_pin [get_pins -of_objects $launch -filter "is_clock"]
      set clock_arrival [get_property $clock_pin arrival_${side}_rise]
      if {![string is double -strict $clock_arrival] || abs($clock_arrival) > 1e6} {
        error "$name: no clock arrival at [get_full_name $clock_pin]"
      }
      lappend arrivals $clock_arrival $data_arrival
    }
    lassign $arrivals clock_late data_late clock_early data_early
    puts $report [format "%-26s %-58s %-58s %8.1f %8.1f %8.1f %8.1f" $name $launch_name [get_full_name $bit] \
      $clock_late $data_late $clock_early $data_early]
    lappend late [expr {$clock_late + $data_late}]
    lappend early [expr {$clock_early + $data_early}]
    lappend delays $data_late
  }
  set delay [tcl::mathfunc::max {*}$delays]
  set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
  puts $report [format "%-26s %d bits, %s to %s: delay %.1f ps, skew %.1f ps (late against late), %.1f ps (late against early)\n" \
    $name [llength $bits] $clock $capture_clock $delay $skew $spread]
  if {$delay > $max_delay || $skew > $max_skew} {
    set pass 0
  }
  set worst_delay [expr {max($worst_delay, $delay)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  lappend summary [format "%s %.1f/%.1f" $name $delay $skew]
}
close $report

set figure [format "%d buses at %s, worst delay %.1f ps (limit %s), worst skew %.1f ps (limit %s); delay/skew: %s" \
  [dict size $buses] $corner $worst_delay $max_delay $worst_skew $max_skew [join $summary ", "]]
if {$judged} {
  verdict "gray_bus $corner" $pass $figure
} else {
  set report [open $::env(REPORT) a]
  puts $report "gray_bus $corner: INFO $figure"
  close $report
}
