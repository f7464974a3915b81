# Clock trees from the clock pins, then timing repair at SS and FF with propagated clocks
source flow/common/corners.tcl
source flow/common/tree_report.tcl
read_db $out_dir/6_stitch.odb
read_sdc $::env(SDC_FUNC)
set_wire_models

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_placement_padding -global -left 1 -right 1
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)

# Clock roots beside their pins
# The clock mux of each domain (an AO21 after synthesis) is the only load of its pin. We move it
# into the row next to the pin and give it double drive, so that every tree starts at the edge.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set muxes {}
foreach port {core_clk tx_symclk rx_symclk0 rx_symclk1} {
  set term [$block findBTerm $port]
  set loads [[$term getNet] getITerms]
  if {[llength $loads] != 1} {
    error "cts: $port has [llength $loads] loads, expected its clock mux alone"
  }
  set mux [[lindex $loads 0] getInst]
  regexp {_ASAP7_75t_(.*)$} [[$mux getMaster] getName] -> tag
  $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_$tag]

  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [[$mux getMaster] getWidth]) / 2}]
  if {[$pin yMin] <= [$core yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - $row_height}]
  }
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  lappend muxes $port [$mux getName]
  puts "cts: $port root mux [$mux getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
detailed_placement
foreach {port name} $muxes {
  [$block findInst $name] setPlacementStatus FIRM
}

# SRAM clock pins off the tree builder
# It would put both SRAMs on a macro tree of their own and clock them well before the
# registers around them. We take their clock pins off and hang them on the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# SRAM clock pins onto the nearest leaf of the ungated core tree: a net of the tree
# builder's buffers that clocks registers directly
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      set leaves [concat $leaves [tree_leaves [[$inst findITerm Y] getNet]]]
    } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

foreach {iterm root} $sram_clocks {
  set pin [$iterm getBBox]
  set best ""
  set distance inf
  foreach leaf [tree_leaves $root] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set d [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName]/clk on [$best getName], [ord::dbu_to_microns $distance] um from its driver"
}

source flow/common/restitch.tcl

# Tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Port budgets follow the tree: the SDC again, against the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PCT)
report_buffer_counts cts

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supplies
global_connect

estimate_parasitics -placement
save_checkpoint 7_cts
write_stage_report 7_cts placement
