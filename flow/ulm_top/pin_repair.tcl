# Macro pins that the detailed route passed by, and their repair
#
# The router's first pass can route a net past one of its SRAM pins and leave that pin without
# a wire: at bank 3's mirrored SRAM it ran the M4 wire of five write-data nets along the pin's
# own track from the R0 copy's pin to 0.15 to 3.9 um short of the mirrored copy's pin, with
# nothing else on that track. Its connectivity check counts only the pins that a wire end lands
# on, so no later pass returns to them, and routing such a net again with others in the same
# area left most of them open again. The wire is carried on along its track onto the pin. In
# builds 13 and 15 one net ran only from its driver in the channel to the R0 copy, 11.35 um from
# the mirrored copy's pin, and routed again alone it came out the same; a wire that long is laid
# only on a free track.

# Shapes of a net's routed wire as {layer x1 y1 x2 y2}; the router's patches are left out,
# since the Tcl decoder cannot read them
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  set boxes {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set half [expr {[$layer getWidth] / 2}]
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set ext $half
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {[llength $last]} {
        lassign $last x0 y0 ext0
        if {$x0 == $x} {
          lappend boxes [list $layer [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $ext0 : $ext)}] \
            [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $ext : $ext0)}]]
        } else {
          lappend boxes [list $layer [expr {min($x0, $x) - ($x0 < $x ? $ext0 : $ext)}] [expr {$y - $half}] \
            [expr {max($x0, $x) + ($x0 < $x ? $ext : $ext0)}] [expr {$y + $half}]]
        }
      }
      set last [list $x $y $ext]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend boxes [list $via_layer $x $y $x $y]
      }
      set layer [$decoder getLayer]
      set last [list $x $y [expr {[$layer getWidth] / 2}]]
    }
  }
  return $boxes
}

proc overlaps {box pin_box} {
  lassign $box layer x1 y1 x2 y2
  expr {$x1 <= [$pin_box xMax] && $x2 >= [$pin_box xMin] && $y1 <= [$pin_box yMax] && $y2 >= [$pin_box yMin]}
}

# Macro pins that no wire of their net lands on, as {iterm net} pairs
proc unreached_macro_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      set boxes [wire_boxes $net]
      set reached 0
      foreach shape [$iterm getGeometries] {
        lassign $shape pin_layer pin_box
        foreach box $boxes {
          if {[[lindex $box 0] getName] eq [$pin_layer getName] && [overlaps $box $pin_box]} {
            set reached 1
            break
          }
        }
        if {$reached} break
      }
      if {!$reached} {
        lappend found [list $iterm $net]
      }
    }
  }
  return $found
}

# True when no wire of another net, no supply shape and no macro but the pin's own comes within
# the layer's spacing of the box x1 y1 x2 y2 on the layer. Other nets are read where their global route
# crosses the box; supply vias count with their whole outline on each of their layers.
proc track_free {net macro layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set spacing [$layer getSpacing]
  set half [expr {[$layer getWidth] / 2}]
  set x1 [expr {$x1 - $spacing}]
  set y1 [expr {$y1 - $spacing}]
  set x2 [expr {$x2 + $spacing}]
  set y2 [expr {$y2 + $spacing}]
  set name [$layer getName]
  foreach other [$block getNets] {
    if {$other eq $net} continue
    if {[$other isSpecial] || [$other getSigType] in {POWER GROUND}} {
      foreach swire [$other getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          if {$name ni $layers} continue
          if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            return 0
          }
        }
      }
      continue
    }
    set crossed 0
    foreach guide [$other getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] eq $name && [$box xMin] <= $x2 && [$box xMax] >= $x1 \
        && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        set crossed 1
        break
      }
    }
    if {!$crossed} continue
    foreach box [wire_boxes $other] {
      lassign $box box_layer bx1 by1 bx2 by2
      if {[$box_layer getName] ne $name} continue
      # Vias come as points; their enclosure is about a wire wide
      if {$bx1 == $bx2} {
        set bx1 [expr {$bx1 - $half}]
        set by1 [expr {$by1 - $half}]
        set bx2 [expr {$bx2 + $half}]
        set by2 [expr {$by2 + $half}]
      }
      if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
        return 0
      }
    }
  }
  foreach inst [$block getInsts] {
    if {$inst eq $macro || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 0
    }
  }
  return 1
}

# A wire of the net on the pin's layer and track carried on to the pin; returns the length
# added in um, or nothing where no such wire lies within reach. Beyond the first reach the track
# between must be free, up to the second.
proc extend_to_pin {iterm net reach_um free_reach_um} {
  set reach [ord::microns_to_dbu $reach_um]
  set free_reach [ord::microns_to_dbu $free_reach_um]
  foreach shape [$iterm getGeometries] {
    lassign $shape pin_layer pin_box
    if {[$pin_layer getDirection] ne "HORIZONTAL"} continue
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set best ""
    set gap inf
    foreach box [wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getName] ne [$pin_layer getName] || $y1 > $y || $y2 < $y} continue
      set near [expr {abs($x1 - $x) < abs($x2 - $x) ? $x1 : $x2}]
      if {abs($near - $x) < $gap} {
        set gap [expr {abs($near - $x)}]
        set best $near
      }
    }
    if {$best eq "" || $gap > $free_reach} continue
    if {$gap > $reach} {
      set half [expr {[$pin_layer getWidth] / 2}]
      set pin_edge [expr {$best > $x ? [$pin_box xMax] : [$pin_box xMin]}]
      set free [track_free $net [$iterm getInst] $pin_layer [expr {min($pin_edge, $best)}] [expr {$y - $half}] \
        [expr {max($pin_edge, $best)}] [expr {$y + $half}]]
      if {!$free} {
        puts "route: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has a wire [ord::dbu_to_microns $gap] um along its track, and the track is not free"
        continue
      }
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $pin_layer ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $best $y
    $encoder end
    return [ord::dbu_to_microns $gap]
  }
  return {}
}

proc repair_macro_pins {reach_um free_reach_um} {
  set unreached [unreached_macro_pins]
  foreach item $unreached {
    lassign $item iterm net
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set added [extend_to_pin $iterm $net $reach_um $free_reach_um]
    if {$added eq ""} {
      puts "route: $name of [$net getName] has no wire on its track within $free_reach_um um, or none on a free track"
    } else {
      puts [format "route: %s of %s reached by %.3f um of wire on its track" $name [$net getName] $added]
    }
  }
  set left [unreached_macro_pins]
  puts "route: [llength $unreached] macro pins without a wire, [llength $left] left"
  return [llength $left]
}
