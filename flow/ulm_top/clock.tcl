# Clock arrivals at the top: its own registers, the partitions' pins and the partitions' registers

proc partition_master {} {
  [ord::get_db] findMaster $::env(PARTITION)
}

# The SDC's late derate on cell delays
proc late_derate {} {
  set file [open $::env(SDC_FUNC)]
  set text [read $file]
  close $file
  if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay$} $text -> derate]} {
    error "clock: no late derate on cell delays in $::env(SDC_FUNC)"
  }
  return $derate
}

# Latency from a clock pin of the partition to its registers, the earliest (min) or the latest
# (max), from the view of one corner (ps); a view written with ideal clocks has none, and the
# partition's planned latency stands in. The views are written without the SDC's derates, while
# the top's arrivals carry the late one, so the latency is returned with it.
proc partition_latency {{type max} {clock_pin core_clk} {view ""} {corner SS}} {
  set path $::env(VIEWS)/$::env(PARTITION)${view}_${corner}.lib
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock_pin\")" $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set pin [string range $text $start [expr {$end - 1}]]
  set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}]
  if {$start < 0 || ![regexp $pattern $pin -> latency]} {
    error "clock: no ${type}_clock_tree_path on $clock_pin in $path"
  }
  if {$latency == 0} {
    puts "clock: the partition's view has ideal clocks; its planned $::env(PARTITION_CLOCK_LATENCY) ps stand in"
    set latency $::env(PARTITION_CLOCK_LATENCY)
  }
  expr {$latency * [late_derate]}
}

# Estimates for every net, with the routed core_clk trunk's extracted parasitics in place of
# its own. read_spef drops every parasitic read or estimated before, so the estimates are
# written out, the trunk's nets are swapped in (its file is in ns, pF and ohm, the estimates'
# in ps, fF and kohm) and the whole is read back.
proc estimate_with_trunk {{source -placement}} {
  # A net named like an instance (a port buffer's inner net, a delay line's links) reads in
  # SPEF as that instance's pin and loses its parasitics (STA-1652), so it takes a suffix first
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }
  set base $::env(OUT_DIR)/estimate
  estimate_parasitics $source -spef_file $base.spef
  set file [open $::env(OUT_DIR)/7_trunk.spef]
  set trunk [read $file]
  close $file
  if {![regexp {\*C_UNIT 1 PF\n\*R_UNIT 1 OHM} $trunk]} {
    error "clock: 7_trunk.spef is not in pF and ohm"
  }
  set names {}
  regexp {\*NAME_MAP\n(.*?)\n\n} $trunk -> map
  foreach {key name} [split [string map {" " \n} $map] \n] {
    dict set names $key $name
  }
  set blocks {}
  foreach {block} [regexp -all -inline {\*D_NET [^\n]*\n.*?\*END\n} $trunk] {
    set lines {}
    set section ""
    foreach line [split [string trimright $block \n] \n] {
      set fields [lmap field [regexp -all -inline {\S+} $line] {expr {[dict exists $names $field] ? [dict get $names $field] : $field}}]
      set fields [lmap field $fields {expr {[regexp {^(\*\d+):(.*)$} $field -> key pin] && [dict exists $names $key] ? "[dict get $names $key]:$pin" : $field}}]
      switch -glob -- [lindex $fields 0] {
        *D_NET {lset fields 2 [expr {[lindex $fields 2] * 1000.0}]}
        *CAP {set section cap}
        *RES {set section res}
        {\**} {set section ""}
        default {
          if {$section eq "cap"} {lset fields end [expr {[lindex $fields end] * 1000.0}]}
          if {$section eq "res"} {lset fields end [expr {[lindex $fields end] / 1000.0}]}
        }
      }
      lappend lines [join $fields]
    }
    dict set blocks [lindex $lines 0 1] [join $lines \n]
  }
  # One file for each corner, or one alone in a session of a single corner; placement and
  # global-route estimates are the same at every corner
  set file [open [lindex [glob $base.spef ${base}_SS.spef] 0]]
  set estimate [read $file]
  close $file
  file delete -force $base.spef ${base}_SS.spef ${base}_FF.spef
  if {![regexp {\*C_UNIT 1 FF\n\*R_UNIT 1 KOHM} $estimate]} {
    error "clock: the estimates are not in fF and kohm"
  }
  set merged [open ${base}_trunk.spef w]
  set start [string first "\n*D_NET " $estimate]
  puts -nonewline $merged [string range $estimate 0 $start]
  foreach block [regexp -all -inline {\*D_NET [^\n]*\n.*?\*END\n} [string range $estimate $start end]] {
    if {![dict exists $blocks [lindex [split $block] 1]]} {
      puts $merged $block
    }
  }
  dict for {name block} $blocks {
    puts $merged "$block\n"
  }
  close $merged
  read_spef ${base}_trunk.spef
}

# Late arrival of the clock's rising edge at a pin, at one corner (ps)
proc late_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] ne $corner || ![string match "*(clock prop)*" $tag]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "clock: no propagated clock arrival at [get_full_name $pin] at $corner"
  }
  return $latest
}

proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin $corner]}]
  }
  expr {$total / [llength $pins]}
}

proc partition_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name == $::env(PARTITION)"] -filter "name == core_clk"
}

# Clock pins of the top's registers and SRAMs on one clock; clock gates are no sinks
proc top_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(PARTITION)} continue
    lappend pins $pin
  }
  return $pins
}

# Late arrival at SS of each top register's clock pin, by instance name
proc register_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [top_register_clock_pins $clock] {
    dict set arrivals [get_full_name [$pin instance]] [late_arrival $pin $corner]
  }
  return $arrivals
}

# Insertion and skew of core_clk over the top's registers and the partitions' registers, and of hclk
proc report_clocks_at_registers {} {
  sta::worst_slack_cmd max
  foreach corner {SS FF} {
    set earliest [partition_latency min core_clk "" $corner]
    set latest [partition_latency max core_clk "" $corner]
    set top [lmap pin [top_register_clock_pins core_clk] {late_arrival $pin $corner}]
    set pins [lmap pin [partition_clock_pins] {late_arrival $pin $corner}]
    set all [concat $top [lmap arrival $pins {expr {$arrival + $earliest}}] [lmap arrival $pins {expr {$arrival + $latest}}]]
    puts [format "clock: core_clk %s top registers %d, %.1f to %.1f ps; partition pins %.1f to %.1f ps (+%.1f to %.1f inside); skew %.1f ps, insertion %.1f ps" \
      $corner [llength $top] [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $earliest $latest \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [tcl::mathfunc::max {*}$all]]
    set bus [lmap pin [top_register_clock_pins hclk] {late_arrival $pin $corner}]
    puts [format "clock: hclk %s registers %d, %.1f to %.1f ps" $corner [llength $bus] \
      [tcl::mathfunc::min {*}$bus] [tcl::mathfunc::max {*}$bus]]
  }
}

# Register names below a clock net, through buffers and clock gates
proc tree_sinks {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUFx* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set names [concat $names [tree_sinks $output]]
      }
    } elseif {[string match ICG* $master]} {
      set names [concat $names [tree_sinks [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend names [string map {\\ ""} [$inst getName]]
    }
  }
  return $names
}

# The tree builder's dummy loads are no registers and have no arrival of their own
proc tap_mean {tap arrivals} {
  set total 0.0
  set count 0
  foreach name [tree_sinks $tap] {
    if {![dict exists $arrivals $name]} continue
    set total [expr {$total + [dict get $arrivals $name]}]
    incr count
  }
  expr {$total / $count}
}

# A trim buffer right after a cell, which then drives only that buffer; returns the new net
# between them. A tap on the routed trunk is dont_touch, which odb also holds to, so the flag is
# lifted while its output moves.
proc delay_after {inst master} {
  set block [ord::get_db_block]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set index 0
  while {[$block findInst core_clk_trim_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master core_clk_trim_$index]
  set link [odb::dbNet_create $block core_clk_trim_${index}_in]
  $link setSigType CLOCK
  set output [$inst findITerm Y]
  set net [$output getNet]
  $output disconnect
  $output connect $link
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $inst setDoNotTouch $kept
  return $link
}
