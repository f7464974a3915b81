# Scan shift at the top: the top's scan branches delayed to the partitions' arrival, then hold repair
# In shift, scan_clk reaches the top's registers through the clock muxes at its two roots, and
# each partition's registers through the partition's own pin and muxes. The core mux's scan input
# is delayed up to the partitions' mean register arrival, and the hclk mux's up to the core
# registers', in shift alone, since both muxes take the functional clocks in the functional mode.
set partition_view _shift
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

# The clock mux on a clock port, behind the port's buffer if it has one; core_clk also drives
# the partitions' trunk
proc clock_mux {port} {
  set muxes {}
  foreach iterm [[inner_net $port] getITerms] {
    if {[string match AO21* [[[$iterm getInst] getMaster] getName]]} {
      lappend muxes [$iterm getInst]
    }
  }
  if {[llength $muxes] != 1} {
    error "shift: $port drives [llength $muxes] clock muxes, expected one"
  }
  lindex $muxes 0
}

# A mux's input on the scan side: the one whose driver reads scan_clk behind its port buffer.
# The tree stage's repair may put buffers on the scan_clk net ahead of that driver, where
# synthesis shares it between the hclk and core_clk muxes, so buffers are followed back.
set scan_net [inner_net scan_clk]
proc from_scan_net {net depth} {
  if {$net eq $::scan_net} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input [[$driver getInst] findITerm A]
  expr {[$input getNet] ne "NULL" && [from_scan_net [$input getNet] [expr {$depth - 1}]]}
}

proc scan_input {mux} {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [from_scan_net [$input getNet] 4]} {
        return $iterm
      }
    }
  }
  error "shift: no input of [$mux getName] is driven from scan_clk"
}

set hclk_mux [clock_mux hclk]
set core_mux [clock_mux core_clk]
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

# The partitions' registers in shift: the arrival at each scan_clk pin, and the shift view's
# latency inside, midway between its earliest and latest register
set partition_scan_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend partition_scan_pins [get_pins [$inst getName]/scan_clk]
  }
}
set partition_shift_latency [expr {([partition_latency min scan_clk _shift] + [partition_latency max scan_clk _shift]) / 2.0}]
proc partition_shift_arrival {} {
  expr {[mean_shift_arrival $::partition_scan_pins] + $::partition_shift_latency}
}

# Delay line on a mux's scan input up to a target arrival, one buffer a step, in two passes
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
proc delay_line {mux sinks target prefix} {
  set input [scan_input $mux]
  lassign [$mux getLocation] mux_x mux_y
  set line {}
  foreach pass {1 2} {
    estimate_with_trunk
    set mean [mean_shift_arrival $sinks]
    set goal [eval $target]
    set step [expr {[llength $line] ? max(5.0, ($mean - $first_mean) / [llength $line]) : $::env(CLOCK_DELAY_STEP_PS)}]
    if {![llength $line]} {
      set first_mean $mean
    }
    set count [expr {max(0, int(round(($goal - $mean) / $step)))}]
    puts [format "shift: mean scan_clk arrival at SS behind %s %.1f ps, target %.1f ps; %d buffers of %.1f ps" \
      [$mux getName] $mean $goal $count $step]
    for {set i 0} {$i < $count} {incr i} {
      set name ${prefix}_[llength $line]
      set inst [odb::dbInst_create [ord::get_db_block] $::delay_master $name]
      set net [odb::dbNet_create [ord::get_db_block] $name]
      $net setSigType CLOCK
      # The core mux drives the routed trunk and is dont_touch, which odb holds to as well
      set kept [$mux isDoNotTouch]
      $mux setDoNotTouch 0
      set before [$input getNet]
      $input disconnect
      [$inst findITerm A] connect $before
      [$inst findITerm Y] connect $net
      $input connect $net
      $mux setDoNotTouch $kept
      $inst setLocation $mux_x $mux_y
      $inst setPlacementStatus PLACED
      lappend line $inst
    }
  }
  estimate_with_trunk
  puts [format "shift: %d buffers on the scan input of %s; its registers %.1f ps, target %.1f ps" \
    [llength $line] [$mux getName] [mean_shift_arrival $sinks] [eval $target]]
}

# The partitions' scan_clk pins delayed up to the latest
# scan_clk reaches each partition's pin on a buffered data net from the north centre, so the
# central partitions take it first: build 11 read 174 ps at u_port4 and 614 ps at u_port0 at
# SS, and flat timing in shift then missed hold by up to 74 ps at FF from u_port3 and u_port4
# into the crossbar. Each pin more than half a step early gets a delay line ahead of it, by the
# partition's edge, in two passes.
set pin_delays 0
foreach pass {1 2} {
  estimate_with_trunk
  sta::worst_slack_cmd max
  set arrivals [lmap pin $partition_scan_pins {late_arrival $pin SS}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "shift: pass %d, partition scan_clk pins from %.1f to %.1f ps at SS" $pass \
    [tcl::mathfunc::min {*}$arrivals] $latest]
  foreach pin $partition_scan_pins arrival $arrivals {
    set count [expr {int(round(($latest - $arrival) / $::env(CLOCK_DELAY_STEP_PS)))}]
    if {$count == 0} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm scan_clk]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$inst getBBox] yMax] + [$delay_master getHeight]}]
    for {set i 0} {$i < $count} {incr i} {
      set name shift_pin_delay_$pin_delays
      set buffer [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      set before [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $before
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr pin_delays
    }
  }
}
estimate_with_trunk
sta::worst_slack_cmd max
set arrivals [lmap pin $partition_scan_pins {late_arrival $pin SS}]
puts [format "shift: %d delay buffers ahead of the partitions' scan_clk pins, now %.1f to %.1f ps at SS" \
  $pin_delays [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# The top's core_clk registers up to the partitions' registers, then hclk's up to the core's.
# In shift the partitions take scan_clk at their own pins, whose net crosses the row as data
# and arrives about 500 ps after the top's root mux; paths between the levels then missed
# hold by up to 350 ps in the flat netlist.
delay_line $core_mux $core_sinks partition_shift_arrival shift_core_delay
delay_line $hclk_mux $hclk_sinks [list mean_shift_arrival $core_sinks] shift_hclk_delay

set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

# Slew and hold in shift, the partitions' pass-through nets left alone
# scan_en is a constant in the functional SDC, so the later stages' repair passes over its
# tree; it is repaired here, where it switches. Hold at the partitions' RMMI data pins is not
# padded: their port flops load the scan input in shift, and the partition's shift constraints
# cut those checks, so the misses that the present views still show there stay unrepaired on
# the kept nets.
keep_pass_through_nets

estimate_with_trunk
repair_design
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(SHIFT_HOLD_BUFFER_PERCENT)} message]} {
  puts "shift: hold repair stopped: $message"
}
report_worst_slack -min -digits 1

# Removal at the reset synchronizers, which hold repair leaves
source flow/ulm_top/reset_delay.tcl
proc estimate_all {args} {
  estimate_with_trunk
}
delay_reset_pins $delay_master shift_reset_delay estimate_all $::env(HOLD_MARGIN)
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

detailed_placement
check_placement -verbose
global_connect

save_checkpoint 7_shift
