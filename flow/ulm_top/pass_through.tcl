# Port buffers, and the nets from the top's pN_ pins through the south strip into a partition pin

# A buffer between a port and the cells on its net: the port keeps its net, and every cell on
# it moves to a net behind the buffer
proc buffer_port {term inst} {
  set block [ord::get_db_block]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$term getName]]
    $term connect $net
  }
  if {[llength [$net getBTerms]] != 1} {
    error "pass_through: [$term getName] shares its net with [llength [$net getBTerms]] ports"
  }
  set inner [odb::dbNet_create $block [$inst getName]]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$term getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  return $inner
}

proc port_buffer_name {port} {
  return port_buffer_[string map {\[ _ \] {} \\ {}} $port]
}

# The buffer right at a port, if its net reaches exactly one buffer named for the port
proc port_buffer {port} {
  set block [ord::get_db_block]
  set inst [$block findInst [port_buffer_name $port]]
  if {$inst eq "NULL"} {
    return {}
  }
  set net [[$block findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[lindex $iterms 0] getInst] ne $inst} {
    error "pass_through: $port reaches [llength $iterms] pins, expected its port buffer alone"
  }
  return $inst
}

# The net that a port's cells sit on: behind its buffer, or the port's own
proc inner_net {port} {
  set inst [port_buffer $port]
  if {$inst eq ""} {
    return [[[ord::get_db_block] findBTerm $port] getNet]
  }
  set pin [expr {[[[ord::get_db_block] findBTerm $port] getIoType] eq "INPUT" ? "Y" : "A"}]
  [$inst findITerm $pin] getNet
}

# Each pN_ port: its strip buffer and the partition pin behind it
# RMMI timing is the partition's own budget, signed off with the partition, so repair leaves
# both nets and the buffer as they are. In shift the partition's model asks about 300 ps of hold
# at its PHY control pins, which are not RMMI, so the net behind their strip buffer stays open
# to hold repair, whose buffers then stand in the strip. The symbol clock nets are checked but
# not kept, because the tree stage moves their partition pins.
proc keep_pass_through_nets {} {
  set kept 0
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {![regexp {^p\d+_} $name]} continue
    set buffer [port_buffer $name]
    if {$buffer eq ""} {
      error "pass_through: $name has no strip buffer"
    }
    $buffer setDoNotTouch 1
    incr kept
    if {![regexp {symclk} $name]} {
      [$term getNet] setDoNotTouch 1
    }

    # A partition output whose only load is its kept strip buffer leaves hold repair no load to
    # buffer, and the repair then stops altogether (RSZ-3009 at u_port4/phy_hibern8_req, which
    # left every shift hold miss of build 5 unrepaired), so that net is kept too
    if {[$term getIoType] eq "OUTPUT" && ![regexp {_rmmi_} $name]} {
      [inner_net $name] setDoNotTouch 1
    }
    if {![regexp {_rmmi_|symclk} $name]} continue
    set inner [inner_net $name]
    set loads {}
    foreach iterm [$inner getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $::env(PARTITION)]} {
      error "pass_through: $name reaches [llength $loads] pins behind its buffer, expected one partition pin"
    }
    if {[regexp {_rmmi_} $name]} {
      $inner setDoNotTouch 1
    }
  }
  puts "pass_through: $kept port nets kept from repair, with the nets behind the RMMI strip buffers and the partition outputs' nets"
}
