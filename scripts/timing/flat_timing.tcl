# Setup and hold across the hierarchy, one mode and one corner a session
source scripts/timing/kit.tcl
set port_budgets 1
source scripts/timing/flat.tcl

set mode $::env(MODE)
set report [open $::env(REPORT) w]
puts $report "Flat timing of $::env(TOP) with [llength $partitions] partitions, mode $mode, corner $corner, in ps"
puts $report [format "%-6s %-22s %10s %8s" check clock worst_slack failing]

# Setup is judged at the slow corner, hold at every corner
set checks {min hold}
if {$corner eq "SS"} {
  set checks {max setup min hold}
}

set figures {}
set pass 1
set misses {}
foreach {side check} $checks {
  set worst {}
  set failing {}
  set seen {}
  # The worst end of each path group, then every failing end; each search frees the paths of the one before
  foreach count {1 1000000} slack_max {1e30 0} {
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max] {
      set clock [$end target_clk]
      set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
      dict incr failing $clock 0
      set pin [get_full_name [$end pin]]
      if {$slack < 0 && ![dict exists $seen $pin]} {
        dict set seen $pin 1
        dict incr failing $clock
        lappend misses [list $slack $check $pin [get_full_name [get_property $end startpoint]]]
      }
    }
  }
  if {![dict size $worst]} {
    error "no $check path found"
  }
  set total 0
  set lowest inf
  foreach clock [lsort [dict keys $worst]] {
    puts $report [format "%-6s %-22s %10.1f %8d" $check $clock [dict get $worst $clock] [dict get $failing $clock]]
    incr total [dict get $failing $clock]
    set lowest [expr {min($lowest, [dict get $worst $clock])}]
  }
  lappend figures [format "%s %.1f ps, %d failing" $check $lowest $total]
  if {$total} {
    set pass 0
  }
}

# The worst failing ends, with their start points
if {[llength $misses]} {
  puts $report ""
  puts $report [format "%-6s %10s  %-60s %s" check slack endpoint startpoint]
  foreach miss [lrange [lsort -real -index 0 $misses] 0 $::env(FLAT_PATHS)-1] {
    lassign $miss slack check pin start
    puts $report [format "%-6s %10.1f  %-60s %s" $check $slack $pin $start]
  }
}
close $report

verdict "flat_timing $mode $corner" $pass [join $figures ", "]
