# ECO, scan clock of the hclk registers taken from a core clock leaf, in the shift view
#
# In test_mode the hclk tree took scan_clk through its own delay line of 39 BUFx2 cells, which the
# shift stage balanced against the core clock's trunk at SS. The trunk's delay is mostly wire and
# hardly changes from SS to FF, the line's is all cells, so at FF the hclk registers took scan_clk
# 174 ps before the core registers (build 18). The held AHB-Lite fields into the core clock then
# needed hold buffers in shift at FF that broke the functional 600 ps bound at SS. Here the hclk
# mux's scan input is gated from the nearest core clock leaf instead, which follows the trunk at
# every corner, the delay line is removed, and hold in shift is repaired on the new arrivals.
# Hold buffers on the held fields that shift no longer needs are then removed.
set partition_view _shift
source flow/ulm_top/corners.tcl
load_checkpoint $::env(ECO_STAGE)_shift
source flow/ulm_top/clock.tcl
source flow/ulm_top/pass_through.tcl
set block [ord::get_db_block]

# Cells and nets of the routed database, as the shift session recorded them
set start_insts {}
set start_nets {}
set record [open $out_dir/$::env(ECO_STAGE)_start.txt]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "inst"} {
    dict set start_insts [lindex $line 1] 1
  } else {
    dict set start_nets [lindex $line 1] [lindex $line 2]
  }
}
close $record

# Extracted wires, and estimates for the nets changed since the route
# Read again after the delay line is removed: with its nets destroyed under the extracted
# parasitics, the hold repair stopped with EST-0104 (inconsistent parasitics state).
proc load_parasitics {} {
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $::out_dir/$::env(ECO_STAGE)_start.spef
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq $pins} continue
    est::estimate_parasitic_net [sta::find_net $name]
  }
}
load_parasitics

set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
keep_pass_through_nets
set_dont_use $dont_use_cells

# scan_en free, as in the shift session, and the partitions' pins left to the shift stage
unset_case_analysis [get_ports scan_en]
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(PARTITION)"]]
set_false_path -hold -to $partition_pins
set_false_path -hold -from $partition_pins

report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -to [all_registers -data_pins] -format end -digits 1

# The hclk mux: AO21 with hclk on A2 and the gated scan clock on B
set mux [[[$block findNet top_hclk] getFirstOutput] getInst]
if {![string match AO21* [[$mux getMaster] getName]]} {
  error "eco scan tap: top_hclk is driven by [[$mux getMaster] getName], not the AO21 clock mux"
}
set line_net [[$mux findITerm B] getNet]
set line_cells {}
set net $line_net
while {1} {
  set driver [$net getFirstOutput]
  set cell [$driver getInst]
  if {![string match shift_hclk_delay_* [$cell getName]]} break
  lappend line_cells $cell
  set net [[$cell findITerm A] getNet]
}
if {[llength $line_cells] == 0} {
  error "eco scan tap: no shift_hclk_delay line ahead of [$mux getName]/B"
}
set gate [$net getFirstOutput]
set test_mode_net [[[$gate getInst] findITerm A] getNet]

# Nearest ungated core clock leaf
lassign [$mux getLocation] x y
set leaf ""
set leaf_distance 0
foreach candidate [$block getNets] {
  if {[$candidate getSigType] ne "CLOCK" || [$candidate isDoNotTouch]} continue
  set driver [$candidate getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_*core_clk_tap_* [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  if {$leaf eq "" || $distance < $leaf_distance} {
    set leaf $candidate
    set leaf_distance $distance
  }
}
if {$leaf eq ""} {
  error "eco scan tap: no core clock leaf found"
}

# test_mode AND the leaf onto the mux's scan input, the delay line removed
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set tap_gate [odb::dbInst_create $block $and_master scan_tap_hclk_gate]
if {$tap_gate eq "NULL"} {
  error "eco scan tap: scan_tap_hclk_gate is already in the design"
}
set tap_net [odb::dbNet_create $block scan_tap_hclk]
$tap_net setSigType CLOCK
[$mux findITerm B] disconnect
foreach cell $line_cells {
  set output [[$cell findITerm Y] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
[$tap_gate findITerm A] connect $test_mode_net
[$tap_gate findITerm B] connect $leaf
[$tap_gate findITerm Y] connect $tap_net
[$mux findITerm B] connect $tap_net
$tap_gate setLocation {*}[$mux getLocation]
$tap_gate setPlacementStatus PLACED
load_parasitics
puts "eco scan tap: [llength $line_cells] delay line cells removed, [$mux getName]/B from [$leaf getName] through scan_tap_hclk_gate, [ord::dbu_to_microns $leaf_distance] um away"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -to [all_registers -data_pins] -format end -digits 1

# Hold in shift on the new arrivals
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(ECO_SHIFT_HOLD_BUFFER_PERCENT)} message]} {
  puts "eco scan tap: shift hold repair stopped: $message"
}
report_worst_slack -min -digits 1

# Hold buffers of the held fields that shift no longer needs
# The cells between the held registers and the next registers are searched, and a hold buffer
# goes when the worst hold slack through it, less its delay at SS, keeps the margin. One at a
# time, so each removal is judged on what the last one left.
set held_buffers {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match {u_ahb_regs.held_*} [$inst getName]]} {
    lappend pending $inst
  }
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending cell]
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $seen $inst]} continue
      dict set seen $inst 1
      if {[string match hold* [$inst getName]]} {
        lappend held_buffers [$inst getName]
      }
      lappend pending $inst
    }
  }
}
set removed 0
foreach name $held_buffers {
  if {[$block findInst $name] eq "NULL"} continue
  set cell [string map {\\ ""} $name]
  set output [get_pins $cell/Y]
  set input [get_pins $cell/A]
  set delay [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise], \
    [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
  if {[get_property $output slack_min] - $delay < $::env(ECO_HOLD_MARGIN) + 2} continue
  remove_buffers [get_cells $cell]
  incr removed
}
puts "eco scan tap: $removed of [llength $held_buffers] hold buffers after the held registers removed"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -to [all_registers -data_pins] -format end -digits 1

write_db $out_dir/$::env(ECO_STAGE)_shift.odb
