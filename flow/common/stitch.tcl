# Scan stitching: one domain a chain, ordered by location
source flow/common/load.tcl
if {[info exists ::env(PARTITION)]} {
  source flow/ulm_top/partition.tcl
}
load_checkpoint 6_place
source scripts/scan/domains.tcl
file delete $out_dir/scan_chains.txt

set block [ord::get_db_block]

# Chains of each domain, named by the functional clock that its root's test mux selects.
# Each chain stays within one domain, which scan_clk reaches through a single
# mux, so no lockup latch is needed between stages.
if {$::env(TOP) eq "ulm_top"} {
  set chains {core_clk {64 65 66 67 68 69 70} hclk {71}}
} else {
  set chains {core_clk {0 1 2 3 4} rx_symclk0 {5} rx_symclk1 {6} tx_symclk {7}}
}

# Reset synchronizers
# Their flops keep the asynchronous reset, for which ASAP7 has no scan flop,
# and test_mode overrides their output in shift, so they stay off the chains.
# Any scan flop in the same instance would be one of theirs swapped by mistake.
set reset_syncs [reset_synchronizers $block]

# Scan flops by domain
set members {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  foreach prefix $reset_syncs {
    if {[string first "$prefix." $name] == 0} {
      error "scan flop $name belongs to the reset synchronizer $prefix"
    }
  }
  dict lappend members [clock_domain [[$inst findITerm CLK] getNet] [dict keys $chains]] $inst
  if {[first_stage $name]} {
    dict set first_stages $name 1
  }
}
puts "stitch: [dict size $first_stages] synchronizer first stages"
foreach domain [dict keys $members] {
  if {![dict exists $chains $domain]} {
    error "scan flops on $domain, which has no chain"
  }
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_point {name} {
  center [[$::block findBTerm $name] getBBox]
}

# Serpentine over one half: bands across the given axis from the near end, the
# direction alternating so that the anchor band (first or last) runs the given way
proc serpentine {flops axis near anchor increasing} {
  if {![llength $flops]} {
    return {}
  }
  set cross [expr {1 - $axis}]
  set along [lmap flop $flops {lindex $flop $axis}]
  set across [lmap flop $flops {lindex $flop $cross}]
  set low [tcl::mathfunc::min {*}$along]
  set high [tcl::mathfunc::max {*}$along]
  set span [expr {[tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across] + 1}]
  set pitch [expr {max(1000.0, sqrt(3.0 * ($high - $low + 1) * $span / [llength $flops]))}]
  set bands {}
  foreach flop $flops {
    set offset [expr {$near eq "low" ? [lindex $flop $axis] - $low : $high - [lindex $flop $axis]}]
    dict lappend bands [expr {int($offset / $pitch)}] $flop
  }
  set count [dict size $bands]
  set order {}
  set index 0
  foreach band [lsort -integer [dict keys $bands]] {
    set distance [expr {$anchor eq "first" ? $index : $count - 1 - $index}]
    set sorted [lsort -integer -index $cross [dict get $bands $band]]
    lappend order {*}[expr {($distance % 2 == 0) == $increasing ? $sorted : [lreverse $sorted]}]
    incr index
  }
  return $order
}

# Order of one chain: out through the half nearer scan_in, back through the
# other, so that both ends lie on the pins' side of the chain's area
proc chain_order {insts scan_in scan_out} {
  set flops [lmap inst $insts {concat [center [$inst getBBox]] [list $inst]}]
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  # Bands run along the longer side, the halves split across the shorter one
  set split [expr {$width > $height ? 1 : 0}]
  set axis [expr {1 - $split}]
  set sorted [lsort -integer -index $split $flops]
  set half [expr {([llength $sorted] + 1) / 2}]
  set lower [lrange $sorted 0 [expr {$half - 1}]]
  set upper [lrange $sorted $half end]
  set outward_lower [expr {[lindex $scan_in $split] <= [lindex $scan_out $split]}]

  set coordinates [lmap flop $flops {lindex $flop $axis}]
  set middle [expr {([tcl::mathfunc::max {*}$coordinates] + [tcl::mathfunc::min {*}$coordinates]) / 2}]
  set pins [expr {([lindex $scan_in $axis] + [lindex $scan_out $axis]) / 2}]
  set near [expr {$pins <= $middle ? "low" : "high"}]
  set far [expr {$near eq "low" ? "high" : "low"}]

  # The turn between the halves joins their far bands across the split
  if {$outward_lower} {
    set order [concat [serpentine $lower $axis $near last 1] [serpentine $upper $axis $far first 1]]
  } else {
    set order [concat [serpentine $upper $axis $near last 0] [serpentine $lower $axis $far first 0]]
  }
  return [lmap flop $order {lindex $flop 2}]
}

# Chains: each domain's flops cut into strips of equal count along the pin
# edge, the strips taken by the chains in the order of their pins
set die [$block getDieArea]
set records {}
foreach {domain numbers} $chains {
  if {![dict exists $members $domain]} {
    error "no scan flop on $domain"
  }
  set flops [lmap inst [dict get $members $domain] {concat [center [$inst getBBox]] [list $inst]}]
  set edge_y [lindex [pin_point "scan_in\[[lindex $numbers 0]\]"] 1]
  set along [expr {abs($edge_y - [$die yMax]) < 1000 || abs($edge_y - [$die yMin]) < 1000 ? 0 : 1}]
  set flops [lsort -integer -index $along $flops]
  set numbers [lsort -command [list apply {{along a b} {
    expr {[lindex [pin_point "scan_in\[$a\]"] $along] - [lindex [pin_point "scan_in\[$b\]"] $along]}
  }} $along] $numbers]
  set count [llength $numbers]
  set total [llength $flops]
  set start 0
  set index 0
  foreach number $numbers {
    set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set group [lmap flop [lrange $flops $start [expr {$start + $size - 1}]] {lindex $flop 2}]
    incr start $size
    incr index
    dict set records $number [list $domain [chain_order $group [pin_point "scan_in\[$number\]"] [pin_point "scan_out\[$number\]"]]]
  }
}

# Chain ends
# The last flop drives scan_out, so it may be neither a synchronizer's first
# stage nor a flop whose output is already a port. The nearest eligible flop
# from the end is moved there.
proc eligible_end {inst} {
  set net [[$inst findITerm QN] getNet]
  expr {![dict exists $::first_stages [$inst getName]] && ($net eq "NULL" || ![llength [$net getBTerms]])}
}

foreach number [dict keys $records] {
  lassign [dict get $records $number] domain order
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position >= 0 && ![eligible_end [lindex $order $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "chain $number has no flop that may end it"
  }
  if {$position != $last} {
    set end [lindex $order $position]
    set order [concat [lreplace $order $position $position] [list $end]]
    puts "stitch: chain $number ends on [$end getName] in place of [[lindex $order end-1] getName]"
  }
  dict set records $number [list $domain $order]
}

# Tie cells that drove scan_out in the netlist
set tied {}
foreach number [dict keys $records] {
  set port [$block findBTerm "scan_out\[$number\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    dict set tied [$net getName] $net
  }
}
foreach net [dict values $tied] {
  if {[llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match TIE* [[$inst getMaster] getName]]} {
      error "scan_out net [$net getName] also reaches [$inst getName]"
    }
  }
  foreach iterm [$net getITerms] {
    puts "stitch: removed tie cell [[$iterm getInst] getName]"
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Stitching: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set lines [list "# chain domain length inversions parity first last"]
foreach number [lsort -integer [dict keys $records]] {
  lassign [dict get $records $number] domain order
  set port [$block findBTerm "scan_in\[$number\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $port connect $net
  }
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net $inst]
  }
  [$block findBTerm "scan_out\[$number\]"] connect $net

  # SDFHx1 has only QN, so every stage inverts
  set length [llength $order]
  set wire 0
  set previous [pin_point "scan_in\[$number\]"]
  foreach point [concat [lmap inst $order {center [$inst getBBox]}] [list [pin_point "scan_out\[$number\]"]]] {
    incr wire [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  lappend lines [format "%d %s %d %d %d %s %s" $number $domain $length $length [expr {$length % 2}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts [format "stitch: chain %d on %s, %d flops, %.0f um between stages" $number $domain $length [ord::dbu_to_microns $wire]]
}

# Chains through hardened blocks: the block's own chain between two ports of
# the same number, through buffers and inverters only
proc single_stage {inst} {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength [input_nets $inst]] != 1 || [llength $outputs] != 1} {
    error "scan path passes through [$inst getName], which is no buffer or inverter"
  }
  return [lindex $outputs 0]
}

proc trace_in {net} {
  set inversions 0
  while {![llength [$net getBTerms]]} {
    set source [driver $net]
    if {$source eq ""} {
      error "scan input net [$net getName] has no driver"
    }
    single_stage [$source getInst]
    incr inversions [string match INV* [[[$source getInst] getMaster] getName]]
    set net [lindex [input_nets [$source getInst]] 0]
  }
  list [[lindex [$net getBTerms] 0] getName] $inversions
}

proc trace_out {net} {
  set inversions 0
  while {![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "scan output net [$net getName] has [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    incr inversions [string match INV* [[$inst getMaster] getName]]
    set net [[single_stage $inst] getNet]
  }
  list [[lindex [$net getBTerms] 0] getName] $inversions
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> inner]} continue
    lassign [trace_in [$iterm getNet]] source inverted_in
    lassign [trace_out [[$inst findITerm "scan_out\[$inner\]"] getNet]] sink inverted_out
    if {![regexp {^scan_in\[([0-9]+)\]$} $source -> number] || $sink ne "scan_out\[$number\]"} {
      error "[$inst getName] chain $inner runs from $source to $sink"
    }
    set inversions [expr {$inverted_in + $inverted_out}]
    dict set passes $number [format "%d %s:%d 0 %d %d %s %s" $number [$inst getName] $inner $inversions [expr {$inversions % 2}] \
      "[$inst getName]/scan_in\[$inner\]" "[$inst getName]/scan_out\[$inner\]"]
  }
}
if {[info exists passes]} {
  foreach number [lsort -integer [dict keys $passes]] {
    lappend lines [dict get $passes $number]
  }
  puts "stitch: [dict size $passes] chains through hardened blocks"
}

# The record is written last, so that it stands only beside a complete database
save_checkpoint 6_stitch
set record [open $out_dir/scan_chains.txt w]
puts $record [join $lines \n]
close $record
