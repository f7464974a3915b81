# Clock domains of scan flops, traced back to the test mux at each domain root

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc ports_in_cone {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  set source [driver $net]
  if {$depth > 0 && $source ne ""} {
    foreach input [input_nets [$source getInst]] {
      lappend ports {*}[ports_in_cone $input [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $ports]
}

# Back through buffers, inverters and clock gates to the first gate with
# several inputs, which must be a test mux between one of the given
# functional clock ports and scan_clk
proc clock_domain {net clocks} {
  set name [$net getName]
  if {[info exists ::domain_of($name)]} {
    return $::domain_of($name)
  }
  set source [driver $net]
  if {$source eq ""} {
    error "clock net $name has no driving cell before a test mux"
  }
  set inst [$source getInst]
  set inputs [input_nets $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set domain [clock_domain [[$inst findITerm CLK] getNet] $clocks]
  } elseif {[llength $inputs] == 1} {
    set domain [clock_domain [lindex $inputs 0] $clocks]
  } else {
    set ports [ports_in_cone $net 4]
    set functional [lmap port $ports {expr {$port in $clocks ? $port : [continue]}}]
    if {[llength $functional] != 1 || "scan_clk" ni $ports} {
      error "clock net $name is driven by [$inst getName], whose inputs reach $ports, not one functional clock and scan_clk"
    }
    set domain [lindex $functional 0]
  }
  set ::domain_of($name) $domain
  return $domain
}

# First stage of a ulm_sync, whose register is stage[0]; odb keeps the brackets escaped
proc first_stage {name} {
  regexp {(^|\.)stage\\?\[0\\?\]\\?\[[0-9]+\\?\]\$} $name
}

# Instances of the reset synchronizers, the only flops with an asynchronous reset
proc reset_synchronizers {block} {
  set prefixes {}
  foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
      if {![regexp {^(.*)\.(meta|release_n)\$} [$inst getName] -> prefix]} {
        error "[$inst getName] has an asynchronous reset outside a reset synchronizer"
      }
      lappend prefixes $prefix
    }
  }
  lsort -unique $prefixes
}
