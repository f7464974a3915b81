# ECO, between the shift and functional sessions: registers pulled toward their inputs, then
# setup repaired with a margin
#
# Global placement pulls a register whose output has most of a cycle to spare toward its loads.
# In build 18 port 7's egress word register sat 450 um west of its partition pin behind eight
# repair buffers, and its input missed setup by 13.5 ps at SS with 709.6 ps to spare at its
# output. Sizing those buffers could not close it. Such a register moves to the middle of its
# input's buffer chain, the buffers after that point are removed, and its clock and scan enable
# come from the nearest register on an ungated core clock leaf.
#
# The second round's repair ended at -15.6 ps on its estimates and its route moved 23 other
# endpoints by up to 11 ps, so this round repairs setup with a margin before the functional
# session repairs slew and hold at none.
source flow/ulm_top/corners.tcl
load_checkpoint $::env(ECO_STAGE)_shift
source flow/ulm_top/clock.tcl
source flow/ulm_top/pass_through.tcl
set block [ord::get_db_block]

# Nets of the routed database, as the shift session recorded them
set start_nets {}
set record [open $out_dir/$::env(ECO_STAGE)_start.txt]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    dict set start_nets [lindex $line 1] [lindex $line 2]
  }
}
close $record

# Extracted wires, and estimates for the nets that the shift session changed
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$::env(ECO_STAGE)_start.spef
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins} continue
  est::estimate_parasitic_net [sta::find_net $name]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
keep_pass_through_nets
set_dont_use $dont_use_cells
report_worst_slack -max -digits 1
report_tns -digits 1

proc sta_pin {iterm} {
  get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc late_arrival {iterm} {
  set pin [sta_pin $iterm]
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc ungated_leaf {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set driver [[$clock getNet] getFirstOutput]
  expr {$driver ne "NULL" && [string match clkbuf_*core_clk_tap_* [[$driver getInst] getName]]}
}

# Candidates: registers late at D, early at QN, behind a chain of single-load buffers. Hold
# buffers end the chain, since removing them would undo the shift sessions' repair.
# find_timing_paths stopped this session with an assertion in the timing graph, so every scan
# register's D pin is read instead.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm D]
  if {[$iterm getNet] eq "NULL"} continue
  set slack [get_property [sta_pin $iterm] slack_max]
  if {$slack > $::env(ECO_PULL_SLACK_PS)} continue
  set name [$inst getName]
  set flop $inst
  if {![ungated_leaf $flop]} {
    puts "eco pull: $name skipped, its clock is not an ungated core clock leaf"
    continue
  }
  set output_slack [get_property [sta_pin [$flop findITerm QN]] slack_max]
  if {$output_slack < $::env(ECO_PULL_OUTPUT_SLACK_PS)} continue
  set chain {}
  set net [$iterm getNet]
  while {![$net isDoNotTouch] && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || ![string match BUF* [[$cell getMaster] getName]]} break
    if {[string match hold* [$cell getName]]} break
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  if {[llength $chain] < 3} continue
  lappend candidates [list $iterm $chain $slack $output_slack]
}

# Scan registers on ungated core clock leaves, which lend a moved register their clock and
# scan enable
set neighbours {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || ![ungated_leaf $inst]} continue
  lappend neighbours $inst
}
set moving [lmap candidate $candidates {[lindex $candidate 0] getInst}]

set pulled 0
foreach candidate $candidates {
  lassign $candidate iterm chain slack output_slack
  set flop [$iterm getInst]

  # Chain point nearest the middle of the input's arrivals
  set start [late_arrival [[lindex $chain end] findITerm A]]
  set middle [expr {($start + [late_arrival $iterm]) / 2.0}]
  set best 1
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set output [[lindex $chain $i] findITerm Y]
    set best_output [[lindex $chain $best] findITerm Y]
    if {abs([late_arrival $output] - $middle) < abs([late_arrival $best_output] - $middle)} {
      set best $i
    }
  }
  set source [lindex $chain $best]

  # Buffers after that point removed, the register on its output
  # remove_buffers strips every buffer when its list is empty or matches nothing
  set old_location [$flop getLocation]
  set removed [get_cells [lmap buffer [lrange $chain 0 [expr {$best - 1}]] {string map {\\ ""} [$buffer getName]}]]
  if {[llength $removed] != $best} {
    error "eco pull: [llength $removed] of $best buffers found ahead of [$flop getName]"
  }
  remove_buffers {*}$removed
  set source_net [[$source findITerm Y] getNet]
  if {[$iterm getNet] ne $source_net} {
    error "eco pull: [$flop getName] is not on [$source getName] after the buffers were removed"
  }
  $flop setLocation {*}[$source getLocation]
  $flop setPlacementStatus PLACED

  # Clock and scan enable of the nearest register that stays
  lassign [$source getLocation] x y
  set nearest ""
  set nearest_distance 0
  foreach inst $neighbours {
    if {$inst in $moving} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set touched [list $source_net]
  foreach term {CLK SE} {
    set pin [$flop findITerm $term]
    lappend touched [$pin getNet] [[$nearest findITerm $term] getNet]
    $pin disconnect
    $pin connect [[$nearest findITerm $term] getNet]
  }
  foreach pin {QN SI} {
    lappend touched [[$flop findITerm $pin] getNet]
  }
  foreach net $touched {
    if {$net eq "NULL"} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  puts [format "eco pull: %s at %.1f ps (%.1f ps at QN) moves %.1f um, %d of %d buffers removed, clock of %s" \
    [$flop getName] $slack $output_slack \
    [ord::dbu_to_microns [expr {abs([lindex $old_location 0] - $x) + abs([lindex $old_location 1] - $y)}]] \
    $best [llength $chain] [$nearest getName]]
  incr pulled
}
puts "eco pull: $pulled registers pulled toward their inputs"
report_worst_slack -max -digits 1
report_tns -digits 1

# Slew on the moved registers' long nets first: in the first attempt of build 18's third round,
# their scan inputs read up to 1,265.7 ps after the functional session, which had kept the
# extracted wires of every net whose pins had not changed
repair_design

# Setup with a margin against the functional session's route
repair_timing -setup -setup_margin $::env(ECO_PULL_SETUP_MARGIN_PS) -skip_buffer_removal
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The functional session estimates only nets whose pins differ from the record, so the nets of
# the moved registers are marked there as changed
set moved_nets {}
foreach candidate $candidates {
  foreach iterm [[[lindex $candidate 0] getInst] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set moved_nets [$net getName] 1
  }
}
set record_name $out_dir/$::env(ECO_STAGE)_start.txt
set record [open $record_name]
set marked [open $record_name.new w]
set marks 0
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "net" && [dict exists $moved_nets [lindex $line 1]]} {
    set line [list net [lindex $line 1] moved]
    incr marks
  }
  puts $marked $line
}
close $record
close $marked
file rename -force $record_name.new $record_name
puts "eco pull: $marks nets of moved registers marked as changed"

# The functional session reads the shift session's database
write_db $out_dir/$::env(ECO_STAGE)_shift.odb
