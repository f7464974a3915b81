# Clock trees of the top: core_clk trunks to the partitions and to the top's own registers, and hclk
source flow/ulm_top/corners.tcl
load_checkpoint 6_stitch
source flow/ulm_top/clock.tcl
source flow/ulm_top/pass_through.tcl

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Buffers of the top's own scan chain ports, which the floorplan left unconnected at their pins
set hooked 0
foreach term [$block getBTerms] {
  set inst [$block findInst [port_buffer_name [$term getName]]]
  if {$inst eq "NULL" || [[$inst findITerm A] getNet] ne "NULL"} continue
  buffer_port $term $inst
  incr hooked
}
puts "cts: $hooked scan chain ports joined to their buffers"
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)

# Scan enable tree
# Case analysis holds scan_en in both modes, so repair_design passes over its 7,871 loads.
# The loads are grouped by tiles of the core, each group behind one buffer at its centre, the
# tile buffers again by larger tiles, and those behind one buffer beside the port; repair_design
# then mends the tree's slew with the case lifted.
set core [$block getCoreArea]

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

# A tile with more than limit loads is cut into runs of them from west to east
proc buffer_by_tile {net tile_um master prefix {limit inf}} {
  global block core
  set tile [ord::microns_to_dbu $tile_um]
  set tiles [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
  }
  set groups {}
  dict for {key loads} $tiles {
    set loads [lsort -integer -index 1 $loads]
    set runs [expr {$limit eq "inf" ? 1 : int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($runs)))}]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
      lappend groups [lrange $loads $start [expr {$start + $size - 1}]]
    }
  }
  set count 0
  foreach loads $groups {
    set name ${prefix}_$count
    incr count
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $out
      incr sum_x $x
      incr sum_y $y
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set x [clamp [expr {$sum_x / [llength $loads]}] [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
    set y [clamp [expr {$sum_y / [llength $loads]}] [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $count
}

# test_mode is held the same way and gets the same tree. A leaf takes at most 40 loads of a
# 25 um tile: on 50 um tiles the crossbar's leaves had up to 119 loads and, routed, 0.395 ns
# of slew at their far pins, and a 25 um tile of the frame store still held 118. A branch
# covers 150 um tiles: on 300 um tiles one branch net reached up to 84 leaves, and routed its
# far leaf inputs had 0.330 ns of slew at FF.
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set leaf_buffers [buffer_by_tile $net 25 [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] ${port}_leaf 40]
  set branch_buffers [buffer_by_tile $net 150 [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] ${port}_branch]
  buffer_by_tile $net 100000 [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] ${port}_root
  set port_box [[$block findBTerm $port] getBBox]
  set root [$block findInst ${port}_root_0]
  $root setLocation [clamp [$port_box xMin] [$core xMin] [expr {[$core xMax] - [[$root getMaster] getWidth]}]] \
    [clamp [$port_box yMin] [$core yMin] [expr {[$core yMax] - [[$root getMaster] getHeight]}]]
  puts "cts: $port tree of $leaf_buffers leaf and $branch_buffers branch buffers under one root"
}

keep_pass_through_nets
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Symbol clocks are one strip buffer each, from the south pin into the partition
foreach term [$block getBTerms] {
  if {![regexp {^p\d+_(tx_symclk|rx_symclk[01])$} [$term getName]]} continue
  set buffer [port_buffer [$term getName]]
  if {$buffer eq ""} {
    error "cts: [$term getName] has no strip buffer"
  }
  set loads [lmap iterm [[inner_net [$term getName]] getITerms] {expr {[$iterm getInst] eq $buffer ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [partition_master]} {
    error "cts: [$term getName] reaches [llength $loads] pins behind its buffer, expected its partition's pin alone"
  }
}

# Partitions and SRAMs off the tree builder
# The partitions get a trunk of their own. The SRAMs would go on a macro tree, clocked
# well before the registers around them, so they are hung on the register tree after.
set partition_pins {}
set symbol_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getMaster] eq [partition_master]} {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "core_clk"} {
        lappend partition_pins $iterm
        $iterm disconnect
      } elseif {[regexp {^(tx_symclk|rx_symclk[01])$} $name]} {
        lappend symbol_pins $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  } else {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# Clock muxes beside their pins, with double drive
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set muxes {}
foreach port {core_clk hclk} {
  set term [$block findBTerm $port]
  set buffer [port_buffer $port]
  set loads [lmap iterm [[inner_net $port] getITerms] {expr {[$iterm getInst] eq $buffer ? [continue] : $iterm}}]
  if {[llength $loads] != 1} {
    error "cts: $port has [llength $loads] loads, expected its clock mux alone"
  }
  set mux [[lindex $loads 0] getInst]
  regexp {_ASAP7_75t_(.*)$} [[$mux getMaster] getName] -> tag
  $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_$tag]
  set pin [$term getBBox]
  $mux setLocation [expr {([$pin xMin] + [$pin xMax]) / 2 + [ord::microns_to_dbu 2.0]}] [expr {[$core yMax] - $row_height}]
  $mux setPlacementStatus PLACED
  dict set muxes $port $mux
}

# Two trunks along the crossbar band
# Each is a binary tree of BUFx16f: the centre of the row, of each half, of each pair, then one
# end above each partition's clock pin, so that the eight paths are alike. One reaches the
# partitions' pins from the core_clk pin. The other starts behind the top's clock mux and ends
# above each partition, where taps take that slice of the top's registers and the tree builder
# clocks them. Both are routed ahead of the signals further down.
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set trunk_span $::env(TRUNK_SPAN)
set trunk_buffers {}
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set row_um [ord::dbu_to_microns $row_height]

proc trunk_buffer {prefix x y input} {
  global block trunk_master trunk_buffers site_width core_x core_y row_um
  set master $trunk_master
  set name ${prefix}_[llength $trunk_buffers]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set width [ord::dbu_to_microns [$master getWidth]]
  set x [expr {$core_x + $site_width * round(($x - $width / 2 - $core_x) / $site_width)}]
  set y [expr {$core_y + $row_um * round(($y - $core_y) / $row_um)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend trunk_buffers $inst
  return $net
}

# Repeaters at most one span apart along an L from (x0, y0), upright first
proc trunk_wire {prefix net x0 y0 x1 y1} {
  global trunk_span
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set hops [expr {max(1, int(ceil($length / $trunk_span - 1e-6)))}]
  for {set i 1} {$i < $hops} {incr i} {
    set along [expr {$length * $i / $hops}]
    if {$along <= $vertical} {
      set net [trunk_buffer $prefix $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}] $net]
    } else {
      set net [trunk_buffer $prefix [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}] $y1 $net]
    }
  }
  return $net
}

# Trunk from (x, y) down to a band at band_y; for each end, the net of its pair node and that
# node's x and y. With a step, the pair, half and row nodes stand one, two and three steps above
# the band, so that each level's horizontal run, which a trunk wire lays at its far end's height,
# has a height of its own. Laid on one line, the levels overlap along the row, and the global
# router, short of M6 there, dropped the double spacing of several trunk nets (GRT-0273) and laid
# one of them 187 um on M4 (trial at ae97f5e).
proc trunk {prefix net x y band_y ends {step 0}} {
  set pitch [expr {[lindex $ends 1] - [lindex $ends 0]}]
  set centre [expr {([lindex $ends 0] + [lindex $ends 7]) / 2}]
  set pair_y [expr {$band_y + $step}]
  set half_y [expr {$band_y + 2 * $step}]
  set row_y [expr {$band_y + 3 * $step}]
  set root [trunk_buffer $prefix $x $y $net]
  set row_node [trunk_buffer $prefix $centre $row_y [trunk_wire $prefix $root $x $y $centre $row_y]]
  set nodes {}
  foreach half {0 1} {
    set half_x [expr {[lindex $ends [expr {4 * $half}]] + 1.5 * $pitch}]
    set half_node [trunk_buffer $prefix $half_x $half_y [trunk_wire $prefix $row_node $centre $row_y $half_x $half_y]]
    foreach pair {0 1} {
      set pair_x [expr {[lindex $ends [expr {4 * $half + 2 * $pair}]] + 0.5 * $pitch}]
      set pair_node [trunk_buffer $prefix $pair_x $pair_y [trunk_wire $prefix $half_node $half_x $half_y $pair_x $pair_y]]
      lappend nodes [list $pair_node $pair_x $pair_y] [list $pair_node $pair_x $pair_y]
    }
  }
  return $nodes
}

set pins {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  lappend pins [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [$box yMax]] $iterm]
}
set pins [lsort -real -index 0 $pins]
if {[llength $pins] != 8} {
  error "cts: expected eight partition clock pins, found [llength $pins]"
}
set ends [lmap pin $pins {lindex $pin 0}]
set north_y [expr {[ord::dbu_to_microns [$core yMax]] - $row_um}]

set port [$block findBTerm core_clk]
set box [$port getBBox]
set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set partition_y $::env(TRUNK_Y)
set nodes [trunk core_clk_trunk [$port getNet] [expr {$port_x - 2.0}] $north_y $partition_y $ends \
  [expr {$::env(TRUNK_LEVEL_ROWS) * $row_um}]]
# Each pin gets its end buffer in the band, straight above it. Without one, both pins of a pair
# hung on the pair node's net, and the global router dropped its double spacing (GRT-0273) and
# ran both 94 um legs on M4 along the partitions' edge: 3.7 kohm, and 30 fF of coupling to the
# crossbar's wires once the signals were routed (release layout at ae97f5e), where the tree
# stage had seen the leg alone.
foreach pin $pins node $nodes {
  lassign $pin x y iterm
  lassign $node net node_x node_y
  set end [trunk_buffer core_clk_trunk $x $partition_y [trunk_wire core_clk_trunk $net $node_x $node_y $x $partition_y]]
  $iterm connect $end
}
set partition_root [lindex $trunk_buffers 0]

# Top trunk: the registers of each slice move from the mux's net onto the slice's taps
set mux_net [[[dict get $muxes core_clk] findITerm Y] getNet]
set sinks {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set top_y $::env(TOP_TRUNK_Y)

# The floorplan's room for the taps, lifted now that they go in
set lifted 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach x $ends {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $top_y]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      odb::dbBlockage_destroy $blockage
      incr lifted
      break
    }
  }
}
if {$lifted != 8} {
  error "cts: found $lifted of the eight tap areas"
}
set mux_x [ord::dbu_to_microns [lindex [[dict get $muxes core_clk] getLocation] 0]]
set feeds {}
set pair_nodes {}
foreach node [trunk core_clk_tap $mux_net [expr {$mux_x + 4.0}] $north_y $top_y $ends] x $ends {
  lassign $node net node_x
  lappend pair_nodes $node
  lappend feeds [trunk_wire core_clk_tap $net $node_x $top_y $x $top_y]
}

proc location {iterm} {
  lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}
}

proc nearest_end {iterm} {
  set x [lindex [location $iterm] 0]
  set best 0
  foreach end $::ends index {0 1 2 3 4 5 6 7} {
    if {abs($end - $x) < abs([lindex $::ends $best] - $x)} {
      set best $index
    }
  }
  return $best
}

# Halves across the longer side until each group is small enough for a shallow tree
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {concat [location $iterm] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 $half-1] $limit] [split_sinks [lrange $sorted $half end] $limit]
}

# Sinks by slice; clock gates apart from the registers
# A large gate gets a tap of its own on its slice's feed, beside the slice's taps. One trunk
# level up, the 42 such taps loaded the half nodes' nets so much that the latest tap came about
# 90 ps later on placement estimates.
# Small gates share taps of their own, beside the pair node and ahead of it, since a gate
# and its registers take a tree level more than the registers of a slice's taps. On a tap
# that also took registers, the tree builder put the registers behind a chain of delay
# buffers to match the gates' trees, which made those taps up to 60 ps later than the
# others and beyond the reach of the trims; on the slice's feed, a tap of gates alone was
# as late (535 ps at SS against 472 ps).
set slices {}
set gated_slices {}
set gates {}
foreach iterm $sinks {
  $iterm disconnect
  set inst [$iterm getInst]
  set gated [expr {[string match ICG* [[$inst getMaster] getName]] ? [[$inst findITerm GCLK] getNet] : "NULL"}]
  if {$gated ne "NULL" && [llength [$gated getITerms]] > $::env(GATE_TAP_SINKS)} {
    lappend gates $iterm
  } elseif {$gated ne "NULL"} {
    dict lappend gated_slices [nearest_end $iterm] $iterm
  } else {
    dict lappend slices [nearest_end $iterm] $iterm
  }
}

set taps {}
set slice_taps {}
dict for {end members} $slices {
  foreach group [split_sinks $members $::env(TAP_SINKS)] {
    set tap [trunk_buffer core_clk_tap [lindex $ends $end] $top_y [lindex $feeds $end]]
    foreach iterm $group {
      $iterm connect $tap
    }
    lappend taps $tap
    dict lappend slice_taps $end $tap
  }
}
dict for {end members} $gated_slices {
  lassign [lindex $pair_nodes $end] net node_x
  set above [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  foreach group [split_sinks $members $::env(TAP_SINKS)] {
    set tap [trunk_buffer core_clk_tap $node_x $top_y $above]
    foreach iterm $group {
      $iterm connect $tap
    }
    lappend taps $tap
  }
}
set gate_taps {}
foreach iterm $gates {
  lassign [lindex $pair_nodes [nearest_end $iterm]] net node_x
  set tap [trunk_buffer core_clk_gate $node_x $top_y $net]
  $iterm connect $tap
  lappend gate_taps $tap
}
puts "cts: [llength $trunk_buffers] buffers in the two trunks and taps, [llength $sinks] top sinks on\
  [llength $taps] taps and [llength $gate_taps] clock gates on taps of their own"

# Trees below the taps, and hclk's
# The tree builder starts at the clock's source pins: for this step core_clk is defined on
# the taps, so that the trunks above them are left as they are. Its trees are not levelled
# across the gates, since that put two BUFx16f behind every small gate for its seven registers.
set core_period [get_property [get_clocks core_clk] period]
set tap_homes {}
foreach net [concat $taps $gate_taps] {
  set inst [[$net getFirstOutput] getInst]
  dict set tap_homes $inst [$inst getLocation]
}
create_clock -name core_clk -period $core_period [lmap inst [dict keys $tap_homes] {get_pins [$inst getName]/Y}]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
read_sdc $::env(SDC_FUNC)

# Taps back beside their feed
# The tree builder moves each tap, its root, to the middle of its registers, up to 170 um
# from the trunk. The feed net of a slice then spread the taps' arrivals by over 100 ps
# once routed. Back at the trunk, each tap drives one wire to its tree instead.
set moved 0
set farthest 0
dict for {inst home} $tap_homes {
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $home 0]) + abs($y - [lindex $home 1])}]
  if {$distance > 0} {
    incr moved
    set farthest [expr {max($farthest, $distance)}]
    $inst setLocation {*}$home
    $inst setPlacementStatus PLACED
  }
}
puts "cts: [dict size $tap_homes] taps, $moved moved back to the trunk, the farthest from [ord::dbu_to_microns $farthest] um"

# Symbol clock pins back on their wires
foreach {iterm net} $symbol_pins {
  $iterm connect $net
}

# SRAM clock pins, each on a copy of the nearest leaf buffer of its slice's tree
# The copy hangs on the leaf's own input net, so that the SRAM is clocked with the leaf's
# registers. Hung on the leaf itself, the pin (25 fF) gave those registers up to 206 ps of
# clock slew at TT in build 5's sign-off, against 60 ps.
proc tree_leaves {net} {
  set leaves {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUFx* [[$inst getMaster] getName]] || [string match core_clk_sram_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    incr buffers
    set leaves [concat $leaves [tree_leaves $output]]
  }
  if {$buffers == 0} {
    lappend leaves $net
  }
  return $leaves
}

set sram_buffers {}
foreach iterm $sram_pins {
  set pin [$iterm getBBox]
  set best ""
  set distance inf
  set leaves {}
  foreach tap [dict get $slice_taps [nearest_end $iterm]] {
    set leaves [concat $leaves [tree_leaves $tap]]
  }
  foreach leaf $leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set d [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  set leaf [[$best getFirstOutput] getInst]
  set name core_clk_sram_[llength $sram_buffers]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [clamp [$pin xMin] [$core xMin] [expr {[$core xMax] - [[$leaf getMaster] getWidth]}]] \
    [clamp [$pin yMin] [$core yMin] [expr {[$core yMax] - [[$leaf getMaster] getHeight]}]]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  puts "cts: [[$iterm getInst] getName]/clk on $name beside [$leaf getName], [ord::dbu_to_microns $distance] um from it"
}

# Partitions level with the latest tap
# Below taps of one load (225 registers) the tree builder builds three levels on some and four
# on others, so that the registers of some taps come 50 ps after the rest. The trims after the
# route only add delay, so the partition trunk starts with as much delay as brings the
# partitions' registers level with the latest tap, on placement estimates; the trims then bring
# the earlier taps up to the partitions on the routed trunk.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set delays {}

proc delay_ahead_of {iterm} {
  global block delay_master delays
  set name core_clk_delay_[llength $delays]
  set buffer [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set before [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $before
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend delays $buffer
  return $buffer
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set internal [expr {([partition_latency min] + [partition_latency max]) / 2.0}]
set arrivals [register_arrivals core_clk SS]
set latest [tcl::mathfunc::max {*}[lmap tap [concat $taps $gate_taps] {tap_mean $tap $arrivals}]]
set partitions [expr {[mean_arrival [partition_clock_pins] SS] + $internal}]
set count [expr {max(0, int(round(($latest - $partitions) / $::env(CLOCK_DELAY_STEP_PS))))}]
for {set i 0} {$i < $count} {incr i} {
  lappend trunk_buffers [delay_ahead_of [$partition_root findITerm A]]
}
puts [format "cts: latest tap %.1f ps, partition registers %.1f ps (%.1f inside) on estimates; %d %s ahead of the partition trunk" \
  $latest $partitions $internal $count $::env(CLOCK_DELAY_BUFFER)]

set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [concat $trunk_buffers [dict values $muxes]] {
  $inst setPlacementStatus FIRM
}

# Trunk routed ahead of the signals
# The nets from the core_clk pin to the partitions' pins and to the taps' inputs get twice the
# spacing on M6 and M7 and are routed alone, so that the trims below and every later step see
# their routed delay. A double width is no legal M6 or M7 width (0.032, 0.16, 0.288 um), and the
# router left non-rectangular joints on it and broke one such net in its last pass (DRT-0206).
set tap_drivers {}
foreach net [concat $taps $gate_taps] {
  dict set tap_drivers $net [[$net getFirstOutput] getInst]
}
# The mux's output net takes a plain name, since the router's and the SPEF writer's lookups by
# name miss one with escaped brackets (gen_reset\[0\].u_inner.clk)
$mux_net rename core_clk_mux_out
set trunk_nets [list [[$block findBTerm core_clk] getNet] $mux_net]
foreach inst $trunk_buffers {
  set net [[$inst findITerm Y] getNet]
  if {$inst ni [dict values $tap_drivers] && [llength [$net getITerms]] > 1} {
    lappend trunk_nets $net
  }
}
set trunk_names [lmap net $trunk_nets {$net getName}]
create_ndr -name trunk_2s -spacing {M6 *2 M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr trunk_2s -net [$net getName]
  $net setDoNotTouch 1
}
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTING_ADJUSTMENT)
set_nets_to_route $trunk_names
global_route -congestion_iterations 20 -allow_congestion
detailed_route -droute_end_iter 20 -verbose 0
set unrouted [lmap net $trunk_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || [llength $unrouted] > 0} {
  error "cts: trunk routed with $violations violations, [llength $unrouted] nets without wires: $unrouted"
}
puts "cts: [llength $trunk_nets] trunk nets routed alone, no violations"

# Via resistances in ohms, the kit's figures from its setRC.tcl, which the technology LEF leaves
# out and sign-off counts. OpenRCX with these rules takes none of them: the trunk's SPEF came out
# the same, net by net, with and without (build 11). They are kept for an extractor that reads
# them; the routed trunk alone still reads 44 to 72 ps fast at the partition pins against the
# extracted routed layout.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef -nets $trunk_names $::env(OUT_DIR)/7_trunk.spef
set_propagated_clock [all_clocks]
estimate_with_trunk

# Stage delays of the partition trunk at SS, routed, from the clock's edge at the core_clk pin
sta::worst_slack_cmd max
set pin [lindex [partition_clock_pins] 0]
set segment_net [get_nets -of_objects $pin]
set stages {}
while 1 {
  set driver [lindex [get_pins -of_objects $segment_net -filter "direction == output"] 0]
  if {$driver eq ""} break
  lappend stages $driver
  set segment_net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
}
set previous 0.0
foreach driver [concat [lreverse $stages] [list $pin]] {
  set arrival [late_arrival $driver SS]
  puts [format "cts: trunk %s at %.1f ps, %.1f ps after the stage before" [get_full_name $driver] $arrival \
    [expr {$arrival - $previous}]]
  set previous $arrival
}

# Taps trimmed to the partitions' registers
# Each tap's registers are brought to the partitions' mean pin arrival plus the middle of the
# latency that the partition's view gives inside, on the routed trunk. Trim buffers go right
# after the tap, so that the routed feed stays as it is: on every tap still early by more than
# half a step, as many a pass as whole steps are missing, since a trim gives about 17 ps, a
# little under the step. A trim is a strong buffer, because it takes over the tap's wire and
# tree: a BUFx2 there took 46 to 75 ps where a step of 20 was counted on, and late taps rose
# from 48 to 58. New buffers stand on the tap until the legalizer moves them apart.
set trim_master [[ord::get_db] findMaster $::env(CLOCK_TRIM_BUFFER)]
set internal [expr {([partition_latency min] + [partition_latency max]) / 2.0}]
for {set pass 1} {$pass <= $::env(CLOCK_TRIM_PASSES)} {incr pass} {
  estimate_with_trunk
  set target [expr {[mean_arrival [partition_clock_pins] SS] + $internal}]
  set arrivals [register_arrivals core_clk SS]
  set means [dict map {tap driver} $tap_drivers {tap_mean $tap $arrivals}]
  set added 0
  set late 0
  dict for {tap mean} $means {
    if {$mean < $target - $::env(CLOCK_DELAY_STEP_PS) / 2.0} {
      set count [expr {max(1, int(($target - $mean) / $::env(CLOCK_DELAY_STEP_PS)))}]
      for {set i 0} {$i < $count} {incr i} {
        delay_after [dict get $tap_drivers $tap] $trim_master
      }
      incr added $count
    }
    incr late [expr {$mean > $target + $::env(CLOCK_DELAY_STEP_PS) / 2.0}]
  }
  puts [format "cts: trim pass %d, taps from %.1f to %.1f ps against %.1f ps (%.1f inside), %d trims added, %d taps late" \
    $pass [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target $internal \
    $added $late]
  if {$added == 0} break
}

# The routed trunk stays as it is from here on: its wires are fixed, so that the signal route
# leaves them, and every cell on it is kept from moving and resizing. An earlier trial without
# this ended its signal route on a broken trunk net (DRT-0206).
# global_connect passes over dont_touch cells (ODB-0383), so the trunk joins the supplies first
global_connect
set kept 0
foreach net $trunk_nets {
  $net setWireType FIXED
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
    incr kept
  }
}
puts "cts: $kept trunk cell pins kept in place and size"

estimate_with_trunk
set trims [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] core_clk_trim_*]]
puts [format "cts: mean core_clk arrival at SS, top registers %.1f ps, partition registers %.1f ps; %d %s in the taps' trims" \
  [mean_arrival [top_register_clock_pins core_clk] SS] [expr {[mean_arrival [partition_clock_pins] SS] + $internal}] \
  $trims $::env(CLOCK_TRIM_BUFFER)]
report_clocks_at_registers
save_checkpoint 7_tree

# Chains again, by clock leaf
source flow/common/restitch.tcl

# Port budgets follow the tree: the SDC again, against the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_with_trunk

repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS) -skip_last_gasp

# Hold repair ends with RSZ-0060 when it reaches its buffer cap; the stage goes on with the
# misses left, which the reports below list
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "cts: hold repair stopped: $message"
}
report_buffer_counts cts

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supplies
global_connect

estimate_with_trunk
report_clocks_at_registers
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_checkpoint 7_cts
