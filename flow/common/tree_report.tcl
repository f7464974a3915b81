# Stage report after the tree: slack at SS and FF, clock insertion and skew, cell counts, a picture.
# The caller has loaded the database, the SDC with propagated clocks and the stage's parasitics.
proc write_stage_report {stage parasitics} {
  set out_dir $::out_dir
  set report [open $out_dir/${stage}_report.txt w]
  puts $report "parasitics $parasitics"

  # Cells as placed: no taps, end caps or fill
  set placed_cells 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr placed_cells
    if {[regexp {^(clkbuf|clkload|hold)} [$inst getName]]} {
      incr buffers
    }
  }
  puts $report "placed_cells $placed_cells"
  puts $report "tree_and_hold_cells $buffers"
  puts $report [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]

  # Slack per capturing clock; setup is judged at SS, hold at both corners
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

  # Insertion at SS with the late derate: the latest arrival of the rising edge at each
  # register's clock pin. Clock gates are not sinks; the SRAMs are listed apart.
  puts $report "\nclock sinks min_ps max_ps mean_ps skew_ps"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $cell]} continue
      set time [get_property $pin arrival_max_rise]
      if {$cell eq "fakeram_256x64"} {
        puts $report [format "  %s %s %.1f" $name [get_full_name $pin] $time]
        continue
      }
      lappend times $time
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%s %d %.1f %.1f %.1f %.1f" $name [llength $times] $low $high $mean [expr {$high - $low}]]
  }

  # TX port flops: the registers that drive rmmi_tx*
  set port_times {}
  foreach pin [all_registers -clock [get_clocks tx_symclk] -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {![string match rmmi_tx* [get_full_name $inst]]} continue
    lappend port_times [get_property $pin arrival_max_rise]
  }
  if {[llength $port_times]} {
    puts $report [format "tx_port_flops %d %.1f %.1f" [llength $port_times] \
      [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]
  } else {
    puts $report "tx_port_flops none found"
  }

  puts $report "\nworst setup paths: slack_ps startpoint endpoint"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 15 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%8.1f %s -> %s" [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
  puts $report "\nworst hold paths: slack_ps startpoint endpoint"
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%8.1f %s -> %s" [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
  close $report

  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/${stage}_report_paths.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $out_dir/${stage}_report_paths.txt

  save_image -resolution 0.1 $out_dir/$stage.png
}
