# Liberty model of the partition at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Kit cells at this corner only
foreach vt $::env(PARTITION_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(PARTITION_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(PARTITION_ODB)

# The partition's constraints without set_driving_cell, which write_timing_model would add
# into every arc, and without the south strip's terms (its clock latency and the strip_ figures
# in the RMMI port delays). The top times its own drivers and strip buffers.
set source [open $::env(VIEW_SDC)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set sdc $::env(VIEWS)/$::env(VIEW).sdc
set kept [open $sdc w]
set command ""
foreach line $lines {
  append command $line "\n"
  if {![info complete $command]} continue
  if {![regexp {^\s*(set_driving_cell|set_clock_latency)\M|\mstrip_} $command]} {
    puts -nonewline $kept $command
  }
  set command ""
}
close $kept

# The SDC places the port budgets against the registers' mean clock arrival, which it
# measures when it is read: the parasitics come first
if {$::env(PARTITION_CLOCKS) eq "propagated"} {
  read_spef $::env(PARTITION_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  read_sdc $sdc
}

# An ICG whose SE is held at 1 passes no edge in OpenSTA, so a shift view would lose the arcs of
# the chain ends behind clock gates. scan_en is left free instead and carries no path of its own.
if {[llength [get_ports -quiet scan_en]] && $::env(VIEW_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

set name [string tolower $::env(VIEW)]
set view $::env(VIEWS)/$::env(VIEW).lib
write_timing_model -library_name $name -cell_name $::env(PARTITION) $view

# Setup and hold at the input pins as tables over the input slew
# write_timing_model gives each check one value, taken with an ideal edge at the pin. At the top
# a long wire can bring 130 to 200 ps of slew to a north-edge pin, which slows the partition's
# port buffer by about 80 ps: top build 11 read -13.9 ps at u_port7/reg_addr[2] on this model
# and -68.9 ps flat. The model is written again at each slew of the index, and every check's
# values are gathered into a table over constrained_pin_transition.
proc constraint_values {file} {
  set values {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set count 0
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      gets $source line
      if {![regexp {values\("([^"]+)"\)} $line -> value]} {
        error "views: no value after a constraint of $pin in $file"
      }
      set key [list $pin $related $type $edge]
      while {[dict exists $values [concat $key $count]]} {
        incr count
      }
      dict set values [concat $key $count] $value
    }
  }
  close $source
  return $values
}

set slews $::env(VIEW_INPUT_SLEWS)
if {[lindex $slews 0] != 0} {
  error "views: the input slew index must start at 0, the ideal edge of the first model"
}
set tables [dict map {key value} [constraint_values $view] {list $value}]
foreach slew [lrange $slews 1 end] {
  set_input_transition $slew [all_inputs -no_clocks]
  write_timing_model -library_name $name -cell_name $::env(PARTITION) $view.slew
  set values [constraint_values $view.slew]
  if {[lsort [dict keys $values]] ne [lsort [dict keys $tables]]} {
    error "views: the model at $slew ps of input slew has other checks than the one at 0 ps"
  }
  dict for {key value} $values {
    dict lappend tables $key $value
  }
}
file delete $view.slew
set_input_transition 0 [all_inputs -no_clocks]

set source [open $view]
set lines [split [read $source] "\n"]
close $source
set output [open $view w]
set index [join $slews ", "]
set written 0
set template_written 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {!$template_written && [regexp {^\s*(lu_table_template|type|cell)\s*\(} $line]} {
    puts $output "  lu_table_template(input_slew) \{"
    puts $output "    variable_1 : constrained_pin_transition;"
    puts $output "    index_1(\"$index\");"
    puts $output "  \}"
    set template_written 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set count 0
  } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    set key [list $pin $related $type $edge]
    while {[info exists taken([concat $key $count])]} {
      incr count
    }
    set taken([concat $key $count]) 1
    puts $output "$indent${edge}_constraint(input_slew) \{"
    puts $output "$indent  index_1(\"$index\");"
    puts $output "$indent  values(\"[join [dict get $tables [concat $key $count]] {, }]\");"
    incr i
    incr written
    continue
  }
  puts $output $line
}
close $output
if {$written != [dict size $tables]} {
  error "views: $written of [dict size $tables] checks written as tables"
}
puts "views: $written checks of $view as tables over input slews of $index ps"

# Before the partition's clock tree is built, write_timing_model takes the unbuffered clock nets
# (3 to 6 ns) as its insertion delay, while the top's own clocks are still ideal. We zero the
# clock tree paths of such a view, so that both levels are timed with ideal clocks.
if {$::env(PARTITION_CLOCKS) eq "ideal"} {
  set source [open $view]
  set lines [split [read $source] "\n"]
  close $source
  set tree_values 0
  set zeroed 0
  set output [open $view w]
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set tree_values 2
    } elseif {$tree_values > 0 && [regsub {values\("[^"]*"\)} $line {values("0.0")} line]} {
      incr tree_values -1
      incr zeroed
    }
    puts $output $line
  }
  close $output
  if {$zeroed == 0} {
    error "views: no clock tree path found in $view"
  }
  puts "views: $zeroed clock tree delays of $view set to 0"
}
