# Slew at every pin of the clock trees across the hierarchy, against the SDC's clock-path limit
source scripts/timing/kit.tcl
set port_budgets 0
source scripts/timing/flat.tcl

set mode $::env(MODE)

# Clock-path limits that the SDCs of this mode set; the tightest is applied to every tree pin
set limits {}
foreach sdc [list $::env(SDC) $::env(PORT_SDC)] {
  set command ""
  foreach line [split [read [open $sdc]] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set_max_transition\s} $command] && [string match *-clock_path* $command]} {
      if {![regexp {\s(-?[0-9.]+)\s} [regsub -all {\-\w+} $command " "] -> value]} {
        error "unread limit in $sdc: [string trim $command]"
      }
      lappend limits $value
    }
    set command ""
  }
}
set sources {}
if {[llength $limits]} {
  lappend sources "set_max_transition -clock_path"
}
if {$::env(CLOCK_SLEW_MAX_PS) ne ""} {
  lappend limits $::env(CLOCK_SLEW_MAX_PS)
  lappend sources CLOCK_SLEW_MAX_PS
}
set limit [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]

# Every leaf pin that the clocks reach: tree buffers and inverters, gates, muxes and register clock pins
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && ![get_property $pin is_hierarchical]} {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    lappend slews [list $slew [get_full_name $pin]]
  }
}
if {![llength $slews]} {
  error "no clock tree pin found"
}
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst worst_pin

set report [open $::env(REPORT) w]
puts $report "Clock-tree slew, mode $mode, corner $corner, in ps: [llength $slews] pins, limit [expr {$limit eq "" ? "none" : $limit}]"
set over 0
set listed 0
foreach entry $slews {
  lassign $entry slew pin
  if {$limit ne "" && $slew > $limit} {
    incr over
    puts $report [format "%8.1f  %s  over" $slew $pin]
  } elseif {[incr listed] <= 20} {
    puts $report [format "%8.1f  %s" $slew $pin]
  }
}
close $report

if {$limit eq ""} {
  verdict "clock_slew $mode $corner" 1 [format "no set_max_transition -clock_path in the SDCs of %s; worst of %d tree pins %.1f ps at %s" \
    $mode [llength $slews] $worst $worst_pin]
} else {
  verdict "clock_slew $mode $corner" [expr {$over == 0}] [format "%d of %d tree pins over %s ps (%s); worst %.1f ps at %s" \
    $over [llength $slews] $limit [join $sources " and "] $worst $worst_pin]
}
