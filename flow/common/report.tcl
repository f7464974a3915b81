# Placed timing at SS with OCV and uncertainty, cell counts and a picture
source flow/common/load.tcl
load_checkpoint 6_place

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
estimate_parasitics -placement

set report [open $out_dir/6_report.txt w]

# Cells as placed: no taps, end caps, fill or decap
set placed_cells 0
set slvt_cells 0
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr placed_cells
  if {[[$inst getMaster] isBlock]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
  }
}
puts $report "placed_cells $placed_cells"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $logic_cells}]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]

# Slack per capturing clock
proc logic_levels {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set instances {}
  set started 0
  foreach pin [lreverse [$path pins]] {
    if {$pin eq $start} {
      set started 1
    }
    if {!$started || [$pin is_top_level_port]} continue
    set inst [get_name [$pin instance]]
    if {$inst ni $instances} {
      lappend instances $inst
    }
  }
  expr {max(0, [llength $instances] - 2)}
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {side label} {max setup min hold} {
    set worst inf
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -path_group $name -group_path_count 100000 -endpoint_path_count 1] {
      set slack [$path_end slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
    set worst [expr {$worst eq "inf" ? "none" : [format %.1f [sta::time_sta_ui $worst]]}]
    puts $report [format "%s %s wns_ps %s tns_ps %.1f failing %d" $label $name $worst [sta::time_sta_ui $total] $count]
  }
}

# Worst setup paths
puts $report "\nworst setup paths: slack_ps levels startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set start [[[$path_end path] start_path] pin]
  puts $report [format "%8.1f %3d %s -> %s" [sta::time_sta_ui [$path_end slack]] [logic_levels $path_end] \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/6_report_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out_dir/6_report_paths.txt

save_image -resolution 0.1 $out_dir/6_place.png
