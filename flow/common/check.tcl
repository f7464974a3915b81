# Checks on the placed partition: constraints in every mode, macros, supplies, legality
source flow/common/load.tcl
read_db $out_dir/6_place.odb
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
estimate_parasitics -placement

set failures 0
proc verdict {name problems} {
  if {[llength $problems]} {
    puts "check: FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr ::failures
  } else {
    puts "check: PASS $name"
  }
}

# Constraints, one mode at a time. Inputs that the specification calls asynchronous and
# clock ports that the mode leaves idle carry no input delay.
read_sdc $::env(SDC)
set defined {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend defined [get_full_name $source]
  }
}
set exempt $::env(ASYNC_INPUTS)
foreach port $::env(CLOCK_PORTS) {
  if {$port ni $defined} {
    lappend exempt $port
  }
}

# An ICG whose SE is held at 1 passes no edge in OpenSTA, which would leave the registers
# behind it unclocked in shift. Here scan_en is timed as a scan_clk input instead, so that they are checked.
if {[string match *shift* $::env(SDC)]} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock scan_clk 0 [get_ports scan_en]
}

# In shift the RX port flops load their scan input, and the shift SDC cuts the RMMI inputs, so
# the D pins that only those inputs feed are left without a constraint there
set cut_inputs [expr {[string match *shift* $::env(SDC)] ? {rmmi_rx*} : {}}]
proc fed_only_by {pin patterns} {
  set starts [get_full_name [get_fanin -to [get_pins $pin] -startpoints_only -flat]]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    set matched 0
    foreach pattern $patterns {
      set matched [expr {$matched || [string match $pattern $start]}]
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

set problems {}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $error 0]
  set objects [lrange $error 1 end]
  if {[string match "*unconstrained endpoints*" $message] && [llength $cut_inputs]} {
    set objects [lmap pin $objects {expr {[fed_only_by $pin $cut_inputs] ? [continue] : $pin}}]
    if {![llength $objects]} continue
  }
  if {[string match "*missing set_input_delay*" $message]} {
    set objects [lmap port $objects {
      set listed 0
      foreach pattern $exempt {
        set listed [expr {$listed || [string match $pattern $port]}]
      }
      if {$listed} continue
      set port
    }]
    if {![llength $objects]} continue
  }
  lappend problems "$message: [lrange $objects 0 9]"
}
verdict "constraints [file tail $::env(SDC)]" $problems

# Macros: placed, inside the core, clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend problems "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} {
  lappend problems "no macro found"
}
verdict macros $problems

# Supplies: every supply pin on its net, each net one connected grid
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net: $message"
  }
}
verdict supplies $problems

# Legal placement; an illegal instance stops the script with an error
check_placement -verbose
puts "check: PASS placement"

if {$failures} {
  error "$failures checks failed"
}
