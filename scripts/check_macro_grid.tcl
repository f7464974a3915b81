# Macro pins against the routing grid: every M4 signal pin centred on an M4 track, an M5 track across it
set failures 0

if {![info exists ::env(MACRO_GRID_DB)] || ![file readable $::env(MACRO_GRID_DB)]} {
  puts "macro_grid: FAIL no database to read ([expr {[info exists ::env(MACRO_GRID_DB)] ? $::env(MACRO_GRID_DB) : {MACRO_GRID_DB unset}}])"
  exit 1
}
read_db $::env(MACRO_GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "macro_grid: $::env(MACRO_GRID_DB)"

# Track positions of one direction on a layer, as {origin count step} patterns
proc patterns {layer direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$grid eq "NULL"} {
    return {}
  }
  set found {}
  for {set i 0} {$i < [$grid getNumGridPatterns$direction]} {incr i} {
    lappend found [$grid getGridPattern$direction $i]
  }
  return $found
}

# Nearest track to a coordinate over every pattern, as {track distance}
proc nearest_track {patterns value} {
  set best {}
  foreach pattern $patterns {
    lassign $pattern origin count step
    set index [expr {max(0, min($count - 1, round(double($value - $origin) / $step)))}]
    set track [expr {$origin + $index * $step}]
    set distance [expr {abs($track - $value)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $track $distance]
    }
  }
  return $best
}

# A track within [low, high], the one farthest from both ends, as {track margin}
proc crossing_track {patterns low high} {
  set best {}
  foreach pattern $patterns {
    lassign $pattern origin count step
    set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
    for {set index $first} {$index < $count} {incr index} {
      set track [expr {$origin + $index * $step}]
      if {$track > $high} break
      set margin [expr {min($track - $low, $high - $track)}]
      if {$best eq "" || $margin > [lindex $best 1]} {
        set best [list $track $margin]
      }
    }
  }
  return $best
}

set m4_tracks [patterns M4 Y]
set m5_tracks [patterns M5 X]
if {![llength $m4_tracks] || ![llength $m5_tracks]} {
  puts "macro_grid: FAIL the database has no M4 or no M5 track grid"
  exit 1
}
puts "macro_grid: M4 tracks [lmap p $m4_tracks {format {y %.3f by %.3f} [ord::dbu_to_microns [lindex $p 0]] [ord::dbu_to_microns [lindex $p 2]]}],\
  M5 tracks [lmap p $m5_tracks {format {x %.3f by %.3f} [ord::dbu_to_microns [lindex $p 0]] [ord::dbu_to_microns [lindex $p 2]]}]"

# Every placed block with signal pins; those with no M4 signal pin are listed, not checked
set checked 0
set off_m4 {}
set no_m5 {}
set worst_m4 {}
set least_m5 {}
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne "M4"} continue
      incr pins
      incr checked
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [nearest_track $m4_tracks $centre] track distance
      if {$distance != 0} {
        lappend off_m4 $name
      }
      if {$worst_m4 eq "" || $distance > [lindex $worst_m4 0]} {
        set worst_m4 [list $distance $name $centre]
      }
      set crossing [crossing_track $m5_tracks [$box xMin] [$box xMax]]
      if {$crossing eq ""} {
        lappend no_m5 $name
        set crossing [list [lindex [nearest_track $m5_tracks [expr {([$box xMin] + [$box xMax]) / 2}]] 0] -1]
      }
      set margin [lindex $crossing 1]
      if {$least_m5 eq "" || $margin < [lindex $least_m5 0]} {
        set least_m5 [list $margin $name [$box xMin] [$box xMax] [lindex $crossing 0]]
      }
    }
  }
  if {$pins == 0} {
    dict incr skipped [$master getName]
  }
}
dict for {name count} $skipped {
  puts "macro_grid: $name has no M4 signal pin, $count instances not checked"
}
if {$checked == 0} {
  puts "macro_grid: FAIL no macro has an M4 signal pin, nothing was checked"
  exit 1
}

lassign $worst_m4 distance name centre
if {[llength $off_m4]} {
  puts [format "macro_grid: FAIL M4 pin centres on M4 tracks, %d of %d off; worst %s at y %.3f um, %.3f um from a track" \
    [llength $off_m4] $checked $name [ord::dbu_to_microns $centre] [ord::dbu_to_microns $distance]]
  incr failures
} else {
  puts "macro_grid: PASS M4 pin centres on M4 tracks, $checked pins"
}

lassign $least_m5 margin name low high track
if {[llength $no_m5]} {
  puts [format "macro_grid: FAIL an M5 track across each M4 pin, %d of %d with none; worst %s at x %.3f to %.3f um, nearest track %.3f um" \
    [llength $no_m5] $checked $name [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] [ord::dbu_to_microns $track]]
  incr failures
} else {
  puts [format "macro_grid: PASS an M5 track across each M4 pin, %d pins; least margin to a pin edge %.3f um at %s (x %.3f to %.3f um, track %.3f um)" \
    $checked [ord::dbu_to_microns $margin] $name [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] [ord::dbu_to_microns $track]]
}

if {$failures} {
  puts "macro_grid: FAIL"
  exit 1
}
puts "macro_grid: PASS"
