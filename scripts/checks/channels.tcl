# Partition row of the top: eight partitions west to east on the port strip along the south edge, channels at most 12 um
set limit 12.0

proc verdict {status figure} {
  set line "channels: $status $figure"
  puts $line
  set file [open $::env(VERDICT) w]
  puts $file $line
  close $file
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {[catch {
  if {![file readable $::env(ODB)]} {
    error "cannot read $::env(ODB)"
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  if {[$block getName] ne "ulm_top"} {
    error "$::env(ODB) holds [$block getName], not ulm_top"
  }
  set die [$block getDieArea]
  if {![string is double -strict $::env(PORT_STRIP)]} {
    error "no port strip height given"
  }
  set strip [ord::microns_to_dbu $::env(PORT_STRIP)]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulm_port"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {[llength $partitions] != 8} {
    error "[llength $partitions] ulm_port instances, not 8"
  }

  # Row order, orientation, and the south edges on the port strip
  set problems {}
  set index 0
  set previous {}
  set channels {}
  foreach entry [lsort -integer -index 0 $partitions] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set name [$inst getName]
    if {$name ne "u_port$index"} {
      lappend problems "$name is partition $index from the west"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend problems "$name is [$inst getOrient]"
    }
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
    }
    if {[$box yMin] != [$die yMin] + $strip} {
      lappend problems [format "%s stands %.3f um above the south edge, not on the %.3f um port strip" $name \
        [ord::dbu_to_microns [expr {[$box yMin] - [$die yMin]}]] $::env(PORT_STRIP)]
    }
    if {$previous ne {}} {
      set channel [ord::dbu_to_microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      lappend channels $channel
      if {$channel < 0 || $channel > $limit} {
        lappend problems [format "channel %s to %s is %.3f um" [$previous getName] $name $channel]
      }
    }
    set previous $inst
    incr index
  }
  set figure [format "widest channel %.3f um, narrowest %.3f um (limit %.1f um), 8 partitions on the %.3f um port strip" \
    [tcl::mathfunc::max {*}$channels] [tcl::mathfunc::min {*}$channels] $limit $::env(PORT_STRIP)]
} message]} {
  verdict FAIL "error: $message"
}

if {[llength $problems]} {
  verdict FAIL "$figure; [join $problems {; }]"
}
verdict PASS $figure
