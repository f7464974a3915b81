# Placed partition against its floorplan and scan targets
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {name problems} {
  if {[llength $problems]} {
    puts "floorplan_check: FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr ::failures
  } else {
    puts "floorplan_check: PASS $name"
  }
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

read_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$out_dir/6_place.odb"}]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Starting utilization: scan flops and macros over the core, before placement adds buffers
set problems {}
if {abs($::env(CORE_UTIL) - 0.54) > 1e-6} {
  lappend problems "CORE_UTIL is $::env(CORE_UTIL), not 0.54"
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$out_dir/4_scan.odb"}]
set start [[$start_db getChip] getBlock]
set area 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set start_core [$start getCoreArea]
set utilization [expr {$area / (double([$start_core dx]) * [$start_core dy])}]
puts [format "floorplan_check: utilization of scan flops, cells and macros at the start %.3f" $utilization]
if {abs($utilization - 0.54) > 0.01} {
  lappend problems [format "utilization %.3f is not 0.54" $utilization]
}
verdict utilization $problems

# Macros: two SRAMs in the east half against the north edge, one R0 and one MY, pins facing across the channel
set problems {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict set srams [$inst getOrient] $inst
  }
}
if {[dict size $srams] != 2 || ![dict exists $srams R0] || ![dict exists $srams MY]} {
  lappend problems "SRAM orientations are [dict keys $srams], not R0 and MY"
} else {
  set west [[dict get $srams MY] getBBox]
  set east [[dict get $srams R0] getBBox]
  set channel [microns [expr {[$east xMin] - [$west xMax]}]]
  if {$channel < 8.0 || $channel > 12.0} {
    lappend problems "channel between the pin edges is $channel um, not about 10"
  }
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach box [list $west $east] {
    if {[$box xMin] < $middle} {
      lappend problems "an SRAM reaches into the west half"
    }
    if {[microns [expr {[$core yMax] - [$box yMax]}]] > 0.6} {
      lappend problems "an SRAM is not against the north edge"
    }
  }
}
verdict macros $problems

# Keep-outs: a blockage over each macro and its halo, and no cell inside it
set problems {}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach inst [dict values $srams] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "[$inst getName] has no blockage over its halo"
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set near [$cell getBBox]
    if {[$near xMin] < $x1 && [$near xMax] > $x0 && [$near yMin] < $y1 && [$near yMax] > $y0} {
      lappend problems "[$cell getName] lies in the halo of [$inst getName]"
    }
  }
}
verdict keep-outs $problems

# Pins: PHY side on the south edge in lane order, everything else on the north edge
set problems {}
set die [$block getDieArea]
set south {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [$term getBBox]
  set phy [regexp {^(rmmi_|rx_symclk|tx_symclk|phy_)} $name]
  set edge [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "other")}]
  if {$phy && $edge ne "south"} {
    lappend problems "$name is on the $edge edge, not south"
  } elseif {!$phy && $edge ne "north"} {
    lappend problems "$name is on the $edge edge, not north"
  }
  if {$edge eq "south"} {
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
  }
}
set order {}
foreach pin [lsort -integer -index 0 $south] {
  set name [lindex $pin 1]
  foreach {pattern group} {rmmi_rx0_* rx0 rx_symclk0 rx0 rmmi_rx1_* rx1 rx_symclk1 rx1 rmmi_tx0_* tx0 tx_symclk txclk rmmi_tx1_* tx1 phy_* phy} {
    if {[string match $pattern $name]} {
      if {[lindex $order end] ne $group} {
        lappend order $group
      }
      break
    }
  }
}
if {$order ne {rx0 rx1 tx0 txclk tx1 phy}} {
  lappend problems "south edge runs $order, not rx0 rx1 tx0 txclk tx1 phy"
}
foreach {clock pattern} {rx_symclk0 rmmi_rx0_* rx_symclk1 rmmi_rx1_*} {
  set names [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
  set lane [lsearch -all -inline -glob $names $pattern]
  set before [llength [lsearch -all [lrange $names 0 [lsearch $names $clock]] $pattern]]
  if {abs($before - [llength $lane] / 2) > 1} {
    lappend problems "$clock has $before of [llength $lane] lane pins to its west, not half"
  }
}
verdict pins $problems

# Scan: every flop but the reset synchronizers' must be a scan flop
set problems {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} {
    lappend problems "[$inst getName] is a $master"
  } elseif {[string match DFFASRHQN* $master] && ![regexp {rst\.|reset} [$inst getName]]} {
    lappend problems "[$inst getName] has an asynchronous reset outside a reset synchronizer"
  }
}
puts "floorplan_check: $scan_flops scan flops"
if {!$scan_flops} {
  lappend problems "no scan flop"
}
verdict scan $problems

# Routing layers: nothing above M6 in the flow's settings, the grid or the pins
set problems {}
foreach setting {MAX_LAYER PDN_TOP PIN_LAYER} {
  set level [[[ord::get_db_tech] findLayer $::env($setting)] getRoutingLevel]
  if {$level > 6} {
    lappend problems "$setting is $::env($setting)"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        lappend problems "[$net getName] has supply metal on [$layer getName]"
        break
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        lappend problems "[$term getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers [lsort -unique $problems]

# Chains of the stitched partition, traced from each scan_in through SI and QN.
# STITCHED_DB may name the database after the clock tree (7_cts or later), on
# which the chains run in their order by clock leaf.
source scripts/scan/domains.tcl
set stitched_path [expr {[info exists ::env(STITCHED_DB)] ? $::env(STITCHED_DB) : "$out_dir/6_stitch.odb"}]
set problems {}
if {![file exists $stitched_path]} {
  verdict chains [list "no stitched database $stitched_path"]
  error "$failures floorplan checks failed"
}
set stitched_db [odb::dbDatabase_create]
odb::read_db $stitched_db $stitched_path
set stitched [[$stitched_db getChip] getBlock]
set expected {}
foreach {domain numbers} [chain_plan] {
  foreach number $numbers {
    lappend expected $number $domain
  }
}
set clocks [lsort -unique [dict values $expected]]
set reset_syncs [reset_synchronizers $stitched]

set records {}
set record_path [file join [file dirname $stitched_path] scan_chains.txt]
if {[file exists $record_path]} {
  set record_file [open $record_path]
  foreach line [split [read $record_file] \n] {
    if {[regexp {^([0-9]+) (\S+) ([0-9]+) ([0-9]+) } $line -> number domain length inversions]} {
      dict set records $number [list $domain $length $inversions]
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
      lappend problems "unparsed line in $record_path: $line"
    }
  }
  close $record_file
} else {
  lappend problems "no chain record $record_path"
}

set chain_ports [lmap term [$stitched getBTerms] {expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}}]
if {[llength $chain_ports] != 8} {
  lappend problems "[llength $chain_ports] scan inputs, not 8"
}
set on_chain {}
set lengths {}
foreach {number domain} $expected {
  set net [[$stitched findBTerm "scan_in\[$number\]"] getNet]
  set flops {}
  set inversions 0
  set end ""
  while {$net ne "NULL"} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      lappend problems "chain $number forks or breaks after [llength $flops] flops ([llength $next] next stages)"
      break
    }
    lassign [lindex $next 0] stage inverted
    incr inversions $inverted
    if {[string match scan_out* $stage]} {
      set end $stage
      break
    }
    if {[dict exists $on_chain [$stage getName]] || [llength $flops] > 100000} {
      lappend problems "chain $number meets [$stage getName] a second time"
      break
    }
    dict set on_chain [$stage getName] $number
    lappend flops $stage
    incr inversions
    set net [[$stage findITerm QN] getNet]
  }
  if {$end eq ""} {
    if {$net eq "NULL"} {
      lappend problems "chain $number breaks after [llength $flops] flops"
    }
    continue
  }
  if {$end ne "scan_out\[$number\]"} {
    lappend problems "chain $number ends on $end"
  }

  set domains [lsort -unique [lmap flop $flops {clock_domain [[$flop findITerm CLK] getNet] $clocks}]]
  if {$domains ne [list $domain]} {
    lappend problems "chain $number runs on $domains, not $domain alone"
  }
  if {[llength $flops] && [first_stage [[lindex $flops end] getName]]} {
    lappend problems "chain $number ends on the synchronizer first stage [[lindex $flops end] getName]"
  }
  foreach flop $flops {
    foreach prefix $reset_syncs {
      if {[string first "$prefix." [$flop getName]] == 0} {
        lappend problems "chain $number holds [$flop getName] of the reset synchronizer $prefix"
      }
    }
  }
  if {![dict exists $records $number]} {
    lappend problems "chain $number is not in $record_path"
  } elseif {[dict get $records $number] ne [list $domain [llength $flops] $inversions]} {
    lappend problems "chain $number has [llength $flops] flops and $inversions inversions on $domain, recorded [dict get $records $number]"
  }
  set crossings 0
  foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    incr crossings [expr {[[$flop findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]}]
  }
  puts "floorplan_check: chain $number on $domain, [llength $flops] flops, $inversions inversions, $crossings changes of clock net"
  dict lappend lengths $domain [llength $flops]
}

# Chains of one domain within one flop of each other
foreach {domain counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    lappend problems "chains on $domain have [join $counts {, }] flops"
  }
}
set loose 0
foreach inst [$stitched getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  lappend problems "$loose scan flops on no chain"
}
verdict chains $problems

if {$failures} {
  error "$failures floorplan checks failed"
}
