# ECO, functional session: slew, setup and hold on the routed wires' parasitics, then the
# changed cells legalized and their nets routed again
source flow/common/corners.tcl
source flow/common/tree_report.tcl
read_db $out_dir/$::env(ECO_STAGE)_shift.odb
set block [ord::get_db_block]
set start_time [clock seconds]

# Cells and connections of the routed database
set start_insts {}
set start_nets {}
set record [open $out_dir/$::env(ECO_STAGE)_start.txt]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "inst"} {
    dict set start_insts [lindex $line 1] [lrange $line 2 end]
  } else {
    dict set start_nets [lindex $line 1] [lindex $line 2]
  }
}
close $record

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}

set_wire_models
estimate_parasitics -placement
read_spef -corner ss $out_dir/$::env(ECO_STAGE)_start.spef
read_spef -corner ff $out_dir/$::env(ECO_STAGE)_start.spef

# Nets that the first session changed are estimated, since their extracted wires no longer fit
set shift_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend shift_cells [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  est::estimate_parasitic_net [sta::find_net $name]
}
puts "eco: [llength $shift_cells] port buffers and hold cells from the shift session"

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1

set_dont_use $dont_use_cells

# Slew repaired to a limit under the library's 320 ps. Sign-off's extraction of the final
# database read a pin at 0.02 ps over 320 ps that the last round had left just under it.
set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]

# The shift session's hold cells stay as they are
set hold_cells [lsearch -all -inline -not $shift_cells port_buffer_*]
if {[llength $hold_cells]} {
  set_dont_touch [get_cells $hold_cells]
}

repair_design

# test_mode is held in both modes, so repair_design leaves its nets alone. The inverter on
# it drives the four clock muxes at the edges of the die with 0.7 ns of slew, above the
# 0.32 ns of the kit's Liberty; it gets eight times the drive.
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^INVx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> tag]} {
    $inst swapMaster [[ord::get_db] findMaster INVx8_ASAP7_75t_$tag]
    puts "eco: [$inst getName] on test_mode sized up"
  }
}

# scan_clk reaches the domain muxes through an AND with test_mode, which in shift is a clock
# net, so repair_design passes over it. Placement may leave the AND by the north pins while
# the symbol domains' muxes stand at the south edge, over 200 um of wire with 0.46 ns of slew
# at SS: the muxes more than 40 um from it get a buffer of their own at their centre, once.
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  set gate [$iterm getInst]
  if {![string match AND2* [[$gate getMaster] getName]] || [$block findInst scan_clk_far_buffer] ne "NULL"} continue
  set gate_box [$gate getBBox]
  set far {}
  foreach load [[[$gate findITerm Y] getNet] getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set box [[$load getInst] getBBox]
    if {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin]) > [ord::microns_to_dbu 40]} {
      lappend far $load
    }
  }
  if {![llength $far]} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_clk_far_buffer]
  set far_net [odb::dbNet_create $block scan_clk_far]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set box [[$load getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    $load disconnect
    $load connect $far_net
  }
  [$buffer findITerm A] connect [[$gate findITerm Y] getNet]
  [$buffer findITerm Y] connect $far_net
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts "eco: [llength $far] clock muxes on scan_clk behind a buffer of their own"
}

# Routed nets slower than their estimate
# repair_design judges a net that it would change by its placement estimate, so it passes over
# a routed wire that is slower than that estimate: in the third round of build 4 it repaired
# two nets and left six pins at 320 to 332 ps. The loads of such a net that are over the
# limit get a buffer of their own at their centre, driven from the net.
set slew_report $out_dir/$::env(ECO_STAGE)_slew.rpt
report_check_types -max_slew -violators > $slew_report
set far_loads {}
set report [open $slew_report]
foreach line [split [read $report] \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {[$net getSigType] in {CLOCK POWER GROUND} || [$net getFirstOutput] eq "NULL"} continue
  dict lappend far_loads [$net getName] $iterm
}
close $report
set far_master [[ord::get_db] findMaster $::env(ECO_FAR_BUFFER)]
set far_buffers [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] far_buffer_*]]
dict for {name loads} $far_loads {
  set buffer [odb::dbInst_create $block $far_master far_buffer_$far_buffers]
  set far_net [odb::dbNet_create $block far_net_$far_buffers]
  incr far_buffers
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set box [[$load getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    $load disconnect
    $load connect $far_net
  }
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $far_net
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  est::estimate_parasitic_net [sta::find_net $name]
  est::estimate_parasitic_net [sta::find_net [$far_net getName]]
}
puts "eco: [dict size $far_loads] routed nets over the slew limit, their far loads behind a buffer"
global_connect

# Router loaded from the stored guides
# When every net carries wires (a round whose shift session added no cell), repair_timing
# estimates the nets it changes from incremental global routes and hooks the router to the
# database. The router must know every net by then, or the first resize crashes it.
if {[design_is_routed]} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
  if {![grt::have_routes]} {
    error "eco: every net is routed but the database holds no route guides"
  }
}

# The registers behind the RX queue's ready input are met with more margin, through a larger
# clock uncertainty at their clock pins in this session only. The high-fanout nets on their
# paths read about 35 ps faster in placement estimates than routed once a driver is resized.
set tight_pins [get_pins [lmap pattern $::env(ECO_TIGHT_REGISTERS) {string cat $pattern /CLK}]]
set_clock_uncertainty -setup $::env(ECO_TIGHT_UNCERTAINTY) $tight_pins
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
unset_clock_uncertainty -setup $tight_pins

# The resizer can stop with RSZ-3009 (a buffer with no loads) on the wider margin; the repair
# then runs again with the ECO's own margin
if {[catch {repair_timing -hold -hold_margin $::env(ECO_FUNC_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent 5} message]} {
  puts "eco: hold repair at $::env(ECO_FUNC_HOLD_MARGIN) ps stopped: $message"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

if {[llength $hold_cells]} {
  unset_dont_touch [get_cells $hold_cells]
}

# Unchanged cells locked while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} continue
  lassign [dict get $start_insts $name] master x y status
  if {[[$inst getMaster] getName] ne $master} continue
  lappend locked $inst $status
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Cells added, resized and removed
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    incr added
  } elseif {[lindex [dict get $start_insts $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $start_insts] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $resized resized, $removed removed"

write_stage_report $::env(ECO_STAGE) "extracted, changed nets estimated from placement"

# Wires off every net whose pins changed or moved
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set inst [$iterm getInst]
    lassign [dict get $start_insts [$inst getName]] master x y
    set touched [expr {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]}]
  }
  if {$touched} {
    dict set changed $name $net
  }
}
puts "eco: [dict size $changed] nets with changed or moved pins"

# Data nets of the cells beside a new, moved or resized one
# The router stopped with DRT-1231 (a pin without access point) on untouched nets of such
# neighbours once it had to tear their old wires up. Their data nets are routed again too;
# clock nets keep their wires.
source flow/common/eco_neighbours.tcl
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} {
    lassign [dict get $start_insts $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
  }
  lappend moved $inst
}
set neighbours [neighbour_cells $block $moved]
set changed [dict merge $changed [data_nets $neighbours]]
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets routed again, with those of [llength $neighbours] neighbouring cells"

# Global route of those nets; the detailed route follows in a session of its own
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
foreach net [dict values $changed] {
  grt::add_net_to_route $net
}
global_route -congestion_iterations 50 -verbose

write_db $out_dir/$::env(ECO_STAGE)_grt.odb
puts "eco: [expr {([clock seconds] - $start_time) / 60}] minutes in this session"
