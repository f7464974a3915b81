# Scan shift at the top: hclk's scan branch delayed to the core clock's arrival, then hold repair
# In shift, scan_clk reaches both of the top's roots through their clock muxes. The core clock
# tree carries the trunk and the balancing delay up to the partitions' latency, about 700 ps
# more than hclk's short tree, so every path between the two domains, and every AHB-Lite pin
# against the mean arrival, missed hold by up to 600 ps. A delay line on the scan input of the
# hclk mux moves that domain up to the core clock in shift alone, since the mux takes hclk in
# the functional mode.
source flow/ulm_top/corners.tcl
source flow/ulm_top/clock.tcl
source flow/ulm_top/pass_through.tcl

# The shift constraints alone: the functional SDC's exceptions on the reset ports would hide
# their removal checks
read_db $out_dir/7_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)

# An ICG whose SE is held at 1 passes no edge in OpenSTA, which would leave the registers
# behind it untimed. scan_en is left free instead, so both the shift and the capture paths are held.
unset_case_analysis [get_ports scan_en]

# Register clock pins below a clock net, through buffers and clock gates; partitions and SRAMs aside
proc clock_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(BUF|INV)} $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set pins [concat $pins [clock_sinks $output]]
      }
    } elseif {[string match ICG* $name]} {
      set pins [concat $pins [clock_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[$iterm isClocked]} {
      lappend pins [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The clock mux on a clock port; core_clk also drives the partitions' trunk
proc clock_mux {port} {
  set muxes {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match AO21* [[[$iterm getInst] getMaster] getName]]} {
      lappend muxes [$iterm getInst]
    }
  }
  if {[llength $muxes] != 1} {
    error "shift: $port drives [llength $muxes] clock muxes, expected one"
  }
  lindex $muxes 0
}

# The hclk mux's input on the scan side: the one whose driver reads scan_clk
set scan_net [[$block findBTerm scan_clk] getNet]
set hclk_mux [clock_mux hclk]
set core_mux [clock_mux core_clk]
set scan_input ""
foreach iterm [$hclk_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach input [[$driver getInst] getITerms] {
    if {[$input getNet] eq $scan_net} {
      set scan_input $iterm
    }
  }
}
if {$scan_input eq ""} {
  error "shift: no input of [$hclk_mux getName] is driven from scan_clk"
}

set hclk_sinks [clock_sinks [[$hclk_mux findITerm Y] getNet]]
set core_sinks [clock_sinks [[$core_mux findITerm Y] getNet]]
puts "shift: [llength $hclk_sinks] hclk and [llength $core_sinks] core_clk register pins at the top"

proc mean_shift_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin SS]}]
  }
  expr {$total / [llength $pins]}
}

# Delay line on the scan input, one buffer a step, in two passes
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set line {}
lassign [$hclk_mux getLocation] mux_x mux_y
foreach pass {1 2} {
  estimate_parasitics -placement
  set hclk_mean [mean_shift_arrival $hclk_sinks]
  set core_mean [mean_shift_arrival $core_sinks]
  set step [expr {[llength $line] ? max(5.0, ($hclk_mean - $first_mean) / [llength $line]) : $::env(CLOCK_DELAY_STEP_PS)}]
  if {![llength $line]} {
    set first_mean $hclk_mean
  }
  set count [expr {int(round(($core_mean - $hclk_mean) / $step))}]
  puts [format "shift: mean scan_clk arrival at SS, hclk registers %.1f ps, core_clk registers %.1f ps; %d buffers of %.1f ps" \
    $hclk_mean $core_mean $count $step]
  for {set i 0} {$i < $count} {incr i} {
    set name shift_hclk_delay_[llength $line]
    set inst [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set before [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm A] connect $before
    [$inst findITerm Y] connect $net
    $scan_input connect $net
    $inst setLocation $mux_x $mux_y
    $inst setPlacementStatus PLACED
    lappend line $inst
  }
}
estimate_parasitics -placement
puts [format "shift: %d buffers on the scan input of %s; hclk registers %.1f ps, core_clk registers %.1f ps" \
  [llength $line] [$hclk_mux getName] [mean_shift_arrival $hclk_sinks] [mean_shift_arrival $core_sinks]]

set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

# Slew and hold in shift, the partitions' pass-through nets left alone
# scan_en is a constant in the functional SDC, so the later stages' repair passes over its
# tree; it is repaired here, where it switches.
keep_pass_through_nets
estimate_parasitics -placement
repair_design
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(SHIFT_HOLD_BUFFER_PERCENT)} message]} {
  puts "shift: hold repair stopped: $message"
}
report_worst_slack -min -digits 1

# Removal at the reset synchronizers, which hold repair leaves
# The reset ports count from the mean scan clock arrival, and the core clock reaches the
# synchronizers well after it. Delay ahead of each asynchronous pin delays only the assertion
# of an asynchronous reset, which nothing times against.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESETN SETN} || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    set added 0
    while {[string is double -strict [set slack [get_property $pin slack_min]]] && $slack < $::env(HOLD_MARGIN) && $added < 20} {
      set name shift_reset_delay_[llength $line]
      set buffer [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block $name]
      set before [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $before
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      lappend line $buffer
      incr added
      estimate_parasitics -placement
    }
    if {$added} {
      puts [format "shift: %d delay buffers ahead of %s, removal slack %.1f ps" $added [get_full_name $pin] \
        [get_property $pin slack_min]]
    }
  }
}
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

detailed_placement
check_placement -verbose
global_connect

save_checkpoint 7_shift
