# Placed timing of the top at SS with OCV and uncertainty, its own cells and a picture
source flow/common/load.tcl
source flow/ulm_top/partition.tcl
load_checkpoint 6_place

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $out_dir/6_report.txt w]

# The top's own cells: no partitions, taps, end caps, fill or decap
set logic_cells 0
set srams 0
set partitions 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[$master getName] eq $::env(PARTITION)} {
    incr partitions
    continue
  }
  if {[$master isBlock]} {
    incr srams
    continue
  }
  incr logic_cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set die [$block getDieArea]
puts $report [format "die_um %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report "partitions $partitions"
puts $report "placed_cells [expr {$logic_cells + $srams}] (logic $logic_cells, SRAMs $srams)"
puts $report [format "cell_area_um2 %.1f" $cell_area]

# Slack per capturing clock
puts $report "\nclock slack_kind wns_ps tns_ps failing_endpoints"
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  foreach {side label} {max setup min hold} {
    set worst inf
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -path_group $clock -group_path_count 100000 -endpoint_path_count 1] {
      set slack [$path_end slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
    set worst [expr {$worst eq "inf" ? "none" : [format %.1f [sta::time_sta_ui $worst]]}]
    puts $report [format "%s %s %s %.1f %d" $clock $label $worst [sta::time_sta_ui $total] $count]
  }
}

# Worst setup and hold paths
foreach {side label} {max setup min hold} {
  puts $report "\nworst $label paths: slack_ps startpoint -> endpoint"
  set worst [lrange [find_timing_paths -path_delay $side -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] 0 11]
  foreach path_end $worst {
    set start [[[$path_end path] start_path] pin]
    puts $report [format "%8.1f %s -> %s" [sta::time_sta_ui [$path_end slack]] [get_full_name $start] [get_full_name [$path_end pin]]]
  }
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/6_report_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out_dir/6_report_paths.txt

# Supply nets hidden, so that the cells show
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/6_place.png
