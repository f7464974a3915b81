# Scan stitching: one domain a chain, ordered by location
source flow/common/load.tcl
if {[info exists ::env(PARTITION)]} {
  source flow/ulm_top/partition.tcl
}
load_checkpoint 6_place
source scripts/scan/domains.tcl
file delete $out_dir/scan_chains.txt

set block [ord::get_db_block]

set chains [chain_plan]

# Reset synchronizers
# Their flops keep the asynchronous reset, for which ASAP7 has no scan flop,
# and test_mode overrides their output in shift, so they stay off the chains.
# Any scan flop in the same instance would be one of theirs swapped by mistake.
set reset_syncs [reset_synchronizers $block]

# Scan flops by domain
set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  foreach prefix $reset_syncs {
    if {[string first "$prefix." $name] == 0} {
      error "scan flop $name belongs to the reset synchronizer $prefix"
    }
  }
  dict lappend members [clock_domain [[$inst findITerm CLK] getNet] [dict keys $chains]] $inst
}
set first_stages [synchronizer_first_stages $block]
puts "stitch: [dict size $first_stages] synchronizer first stages"
foreach domain [dict keys $members] {
  if {![dict exists $chains $domain]} {
    error "scan flops on $domain, which has no chain"
  }
}

# Chains: each domain's flops cut into strips of equal count along the pin
# edge, the strips taken by the chains in the order of their pins
set records {}
foreach {domain numbers} $chains {
  if {![dict exists $members $domain]} {
    error "no scan flop on $domain"
  }
  set flops [lmap inst [dict get $members $domain] {concat [center [$inst getBBox]] [list $inst]}]
  set along [pin_axis [lindex $numbers 0]]
  set flops [lsort -integer -index $along $flops]
  set numbers [chains_along $numbers $along]
  set count [llength $numbers]
  set total [llength $flops]
  set start 0
  set index 0
  foreach number $numbers {
    set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set group [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    incr index
    set order [chain_order $group [pin_point "scan_in\[$number\]"] [pin_point "scan_out\[$number\]"]]
    dict set records $number [list $domain [chain_end stitch $number $order $first_stages]]
  }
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

# Stitching
set lines [list "# chain domain length inversions parity first last"]
foreach number [lsort -integer [dict keys $records]] {
  lassign [dict get $records $number] domain order
  set wire [stitch_chain $number $order]

  # SDFHx1 has only QN, so every stage inverts
  set length [llength $order]
  lappend lines [format "%d %s %d %d %d %s %s" $number $domain $length $length [expr {$length % 2}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts [format "stitch: chain %d on %s, %d flops, %.0f um between stages" $number $domain $length $wire]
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
