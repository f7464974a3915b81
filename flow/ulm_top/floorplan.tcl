# Top floorplan: partition row on the south edge, crossbar band, frame banks, host side on the north
source flow/common/load.tcl
source flow/ulm_top/partition.tcl
source flow/ulm_top/pass_through.tcl

read_verilog $out_dir/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set row_height 0.270
set margin $::env(CORE_MARGIN)

# Placement grid shared by sites (0.054) and M5 tracks (0.048), so that partition pins sit on top tracks
set grid 0.432

proc snap_up {value step} {
  expr {$step * ceil($value / $step - 1e-9)}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Partitions, west to east by instance name
set partitions {}
foreach name [lsort -dictionary [lmap inst [instances_of $::env(PARTITION)] {$inst getName}]] {
  lappend partitions [$block findInst $name]
}
if {[llength $partitions] != 8} {
  error "floorplan: expected eight $::env(PARTITION), found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Die from the partition row, the crossbar band, the bank row and the host band
set edge [snap_up $::env(PARTITION_CHANNEL) $grid]
set partition_pitch [snap_up [expr {$partition_width + $::env(PARTITION_CHANNEL)}] $grid]
set channel [expr {$partition_pitch - $partition_width}]
set die_width [snap_up [expr {2 * $edge + 7 * $partition_pitch + $partition_width}] $grid]

# The bank row sits where the SRAMs' M4 pins fall on M4 tracks and their origins on a row,
# which is a 2.16 um step; the die height follows from it
set strip $::env(PORT_STRIP)
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set tech [ord::get_db_tech]
set pin_offset {}
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
if {$pin_offset eq ""} {
  error "floorplan: fakeram_256x64 has no M4 signal pin"
}

# Outline with the die height from the rows alone, then again with the bank row on the
# tracks, which are read from this first outline
proc make_floorplan {height} {
  global block margin die_width platform
  foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$height - $margin}]]
  source $platform/openRoad/make_tracks.tcl
}

proc die_height_for {bank_y} {
  global margin row_height sram_height
  set rows [expr {round(ceil(($bank_y + $sram_height + $::env(NORTH_BAND) - 2 * $margin) / $row_height))}]
  expr {2 * $margin + $rows * $row_height}
}

set row_dbu [ord::microns_to_dbu $row_height]
set bank_dbu [ord::microns_to_dbu [expr {$margin + [snap_up [expr {$strip + $partition_height + $::env(CROSSBAR_BAND) - $margin}] $row_height]}]]
set first_height [die_height_for [ord::dbu_to_microns $bank_dbu]]
make_floorplan $first_height
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
while {($bank_dbu + $pin_offset - $m4_origin) % $m4_step != 0} {
  incr bank_dbu $row_dbu
}
set bank_y [ord::dbu_to_microns $bank_dbu]
set die_height [die_height_for $bank_y]
if {$die_height != $first_height} {
  make_floorplan $die_height
}
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), partition %.3f x %.3f um, channel %.3f um, port strip %.3f um, bank row at %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $partition_width $partition_height $channel $strip $bank_y]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step

# Partition row above the south port strip, all in R0 so that the PHY pins face south
set index 0
foreach inst $partitions {
  set x [expr {$edge + $index * $partition_pitch}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $strip]
  $inst setPlacementStatus FIRM
  incr index
}

# Frame bank N north of partition N: SRAM pair with pins facing across the channel
set banks {}
foreach inst [instances_of fakeram_256x64] {
  if {![regexp {gen_bank\\?\[(\d+)\\?\]\.u_bank\.gen_sram\\?\[(\d+)\\?\]} [$inst getName] -> bank sram]} {
    error "floorplan: [$inst getName] is in no frame bank"
  }
  dict set banks $bank $sram $inst
}
if {[dict size $banks] != 8} {
  error "floorplan: expected eight frame banks, found [dict size $banks]"
}
set site_width 0.054

# Each SRAM at the site nearest its place where an M5 track runs closest to the middle of its
# pins; the tracks and sites meet every 0.432 um, so it moves at most 0.216 um. The mirrored
# copy can come no closer than 2 nm, since its pins sit 16.696 um from its origin.
proc place_on_tracks {inst orient x y} {
  global site_width m5_origin m5_step
  $inst setOrient $orient
  set best {}
  for {set step -4} {$step <= 4} {incr step} {
    set candidate [ord::microns_to_dbu [expr {$site_width * (round($x / $site_width) + $step)}]]
    $inst setLocation $candidate $y
    set box [[lindex [$inst getITerms] 0] getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set box [$iterm getBBox]
        break
      }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set track [expr {$m5_origin + $m5_step * round(double($centre - $m5_origin) / $m5_step)}]
    set cost [list [expr {abs($track - $centre)}] [expr {abs($step)}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0] || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
      set best [concat $cost $candidate]
    }
  }
  $inst setLocation [lindex $best 2] $y
  $inst setPlacementStatus FIRM
  return [ord::dbu_to_microns [lindex $best 0]]
}

dict for {bank pair} $banks {
  set partition [lindex $partitions $bank]
  set centre [expr {[ord::dbu_to_microns [[$partition getBBox] xMin]] + $partition_width / 2}]
  set mirrored [dict get $pair 0]
  set west_off [place_on_tracks $mirrored MY [expr {$centre - $sram_width - $::env(MACRO_CHANNEL) / 2}] $bank_dbu]
  set west [ord::dbu_to_microns [[$mirrored getBBox] xMax]]
  set plain [dict get $pair 1]
  set east_off [place_on_tracks $plain R0 [expr {$west + $::env(MACRO_CHANNEL)}] $bank_dbu]
  puts [format "floorplan: bank %d at %.3f and %.3f um, M5 tracks %.3f and %.3f um from the pin centres, channel %.3f um" \
    $bank [ord::dbu_to_microns [lindex [$mirrored getLocation] 0]] [ord::dbu_to_microns [lindex [$plain getLocation] 0]] \
    $west_off $east_off [expr {[ord::dbu_to_microns [lindex [$plain getLocation] 0]] - $west}]]
}

# Pins
set pin_layer $::env(PIN_LAYER)
set pin_pitch $::env(PIN_PITCH)
set track_offset [ord::dbu_to_microns $m5_origin]
set track_pitch [ord::dbu_to_microns $m5_step]
set die_top $die_height
set placed {}

proc snap_to_track {x} {
  expr {$::track_offset + $::track_pitch * round(($x - $::track_offset) / $::track_pitch)}
}

proc put_pin {name x y} {
  set x [snap_to_track $x]
  place_pin -pin_name $name -layer $::pin_layer -pin_size {0.024 0.48} -location [list $x $y] -force_to_die_boundary
  dict set ::placed $name $x
}

# The partition pin that a top port reaches, if the port's net touches exactly one partition
proc partition_pin {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $::partition_master} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    return {}
  }
  return [lindex $found 0]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# South edge: each pN_ port straight below its partition's own pin
set north {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  if {![regexp {^p\d+_} $name]} {
    lappend north $term
    continue
  }
  set iterm [partition_pin $term]
  if {$iterm eq ""} {
    error "floorplan: $name reaches no single partition pin"
  }
  put_pin $name [pin_centre $iterm] 0
}

# North edge, partition scan chains: each port above its partition's own pin
set centre_group {}
foreach term $north {
  set iterm [partition_pin $term]
  if {$iterm ne "" && [string match scan_* [$term getName]]} {
    put_pin [$term getName] [pin_centre $iterm] $die_top
  } else {
    lappend centre_group [$term getName]
  }
}

# North edge centre: host stream in to the west, AHB-Lite and host stream out to the east,
# with core_clk at the middle of the edge
proc take {pattern} {
  set taken {}
  set rest {}
  foreach name $::centre_group {
    if {[string match $pattern $name]} {
      lappend taken $name
    } else {
      lappend rest $name
    }
  }
  set ::centre_group $rest
  lsort -dictionary $taken
}

set west {}
foreach pattern {host_in_valid host_in_ready host_in_lane_valid* host_in_port* host_in_sof* host_in_eof* host_in_data* host_space*} {
  set west [concat $west [take $pattern]]
}
set clock [take core_clk]
set east {}
foreach pattern {host_out_* hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp irq} {
  set east [concat $east [take $pattern]]
}
set east [concat $east $centre_group]

# Slots taken by the scan pins above partitions 3 and 4 are stepped over
proc slot_is_free {x} {
  dict for {name taken} $::placed {
    if {abs($taken - [snap_to_track $x]) < $::pin_pitch - 1e-6} {
      return 0
    }
  }
  return 1
}

proc spread {names middle step} {
  set slot 1
  foreach name $names {
    while {![slot_is_free [expr {$middle + $slot * $step}]]} {
      incr slot
    }
    put_pin $name [expr {$middle + $slot * $step}] $::die_top
    incr slot
  }
}

set middle [expr {$die_width / 2}]
put_pin $clock $middle $die_top
spread [lreverse $west] $middle -$pin_pitch
spread $east $middle $pin_pitch

# No two pins on one edge closer than a track
set north_x {}
foreach term $north {
  lappend north_x [dict get $placed [$term getName]]
}
set north_x [lsort -real $north_x]
for {set i 1} {$i < [llength $north_x]} {incr i} {
  if {[lindex $north_x $i] - [lindex $north_x [expr {$i - 1}]] < $track_pitch - 1e-6} {
    error "floorplan: north pins overlap at [lindex $north_x $i] um"
  }
}

# Keep-out around each macro; a partition's south side keeps only the strip's own margin
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set south_halo [ord::microns_to_dbu $::env(PARTITION_SOUTH_HALO)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set below [expr {[$inst getMaster] eq $partition_master ? $south_halo : $halo}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Rows are cut out of every keep-out, the partitions' shallow south ones included, so that
# the strip keeps its rows and no row is left in a keep-out, where filler would make wells
# without a tap. Pieces shorter than 3 um, such as those in the partition channels, are dropped.
proc cut_rows_in {box min_width} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= [$box yMax] || [$bounds yMax] <= [$box yMin]} continue
    if {[$bounds xMin] >= [$box xMax] || [$bounds xMax] <= [$box xMin]} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$bounds xMin]
    set x1 [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set west [expr {([$box xMin] - $x0) / $step}]
    if {$west * $step >= $min_width} {
      odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $west $step
    }
    set start [expr {$x0 + $step * (([$box xMax] - $x0 + $step - 1) / $step)}]
    set east [expr {($x1 - $start) / $step}]
    if {$east * $step >= $min_width} {
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $east $step
    }
  }
}

set min_row [ord::microns_to_dbu 3.0]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    cut_rows_in [$blockage getBBox] $min_row
  }
}

# Taps and end caps
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(SYNTH_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0 -row_min_width 3.0

# Port buffers in rows, each as near the x of its pin as the cells already in the row allow,
# two sites apart, since placement pads every cell by one on each side
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "floorplan: no row at [ord::dbu_to_microns $y] um"
}

proc place_in_rows {wanted rows} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.054]
  set row_height [ord::microns_to_dbu 0.270]
  set count [llength $rows]
  set taken {}
  foreach y $rows {
    set spans {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
        lappend spans [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
      }
    }
    dict set taken $y [lsort -integer -index 0 $spans]
  }
  set farthest 0
  set index 0
  foreach item [lsort -integer -index 1 $wanted] {
    lassign $item inst x
    set y [lindex $rows [expr {$index % $count}]]
    incr index
    set width [[$inst getMaster] getWidth]
    set left [expr {[$core xMin] + $site * round(double($x - $width / 2 - [$core xMin]) / $site)}]
    set left [expr {max([$core xMin], min($left, [$core xMax] - $width))}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$left - $site < $high && $left + $width + $site > $low} {
          set left [expr {[$core xMin] + $site * int(ceil(double($high + $site - [$core xMin]) / $site))}]
          set moved 1
        }
      }
    }
    if {$left + $width > [$core xMax]} {
      error "floorplan: no room in the row at [ord::dbu_to_microns $y] um for [$inst getName]"
    }
    $inst setOrient [row_orient $y]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list [expr {$left - $site}] [expr {$left + $width + $site}]]
    set farthest [expr {max($farthest, abs($left + $width / 2 - $x))}]
  }
  return [ord::dbu_to_microns $farthest]
}

# South port strip: one buffer for each pN_ port, below its partition pin
set data_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set clock_buffer [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
set core [$block getCoreArea]
set row_step [ord::microns_to_dbu $row_height]
set south {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^p\d+_} $name]} continue
  set master [expr {[regexp {_(tx_symclk|rx_symclk[01])$} $name] ? $clock_buffer : $data_buffer}]
  set inst [odb::dbInst_create $block $master [port_buffer_name $name]]
  buffer_port $term $inst
  set box [$term getBBox]
  lappend south [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set strip_rows {}
for {set i 0} {$i < $::env(PORT_STRIP_ROWS)} {incr i} {
  lappend strip_rows [expr {[$core yMin] + $i * $row_step}]
}
set farthest [place_in_rows $south $strip_rows]
puts [format "floorplan: %d buffers in the south strip on %d rows, the farthest %.3f um from its pin" \
  [llength $south] [llength $strip_rows] $farthest]
keep_pass_through_nets

# North edge: one buffer for each port but the clock ports that the tree stage gives a cell of
# its own (core_clk's mux and trunk root, the scan enable and test mode roots). The top's own
# scan chains are stitched after placement, which would leave a buffer on their ports aside, so
# theirs stand here unconnected and the tree stage puts them in.
set north_buffers {}
set reserved 0
foreach term $north {
  set name [$term getName]
  if {$name in {core_clk scan_en test_mode}} continue
  set master [expr {$name in {hclk scan_clk} ? $clock_buffer : $data_buffer}]
  set inst [odb::dbInst_create $block $master [port_buffer_name $name]]
  if {[regexp {^scan_(in|out)\[} $name] && [partition_pin $term] eq ""} {
    incr reserved
  } else {
    buffer_port $term $inst
  }
  set box [$term getBBox]
  lappend north_buffers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set north_rows {}
for {set i 1} {$i <= $::env(PORT_NORTH_ROWS)} {incr i} {
  lappend north_rows [expr {[$core yMax] - $i * $row_step}]
}
set farthest [place_in_rows $north_buffers $north_rows]
puts [format "floorplan: %d buffers at the north edge on %d rows, %d of them for the top's scan chains, the farthest %.3f um from its pin" \
  [llength $north_buffers] [llength $north_rows] $reserved $farthest]

# Room for each slice's clock taps above its partition's core_clk pin
# The taps and their delay lines, about 200 cells a slice, go in after placement. In the full
# crossbar band the legalizer had moved them up to 170 um from their feed, whose wires then
# spread the taps' arrivals by over 100 ps. The blockages are soft, so that the well taps
# stay, and the clock tree stage lifts them.
lassign $::env(TAP_AREA) tap_width tap_height
foreach inst $partitions {
  set box [[$inst findITerm core_clk] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$x - $tap_width / 2}]] [ord::microns_to_dbu [expr {$::env(TOP_TRUNK_Y) - $tap_height / 2}]] \
    [ord::microns_to_dbu [expr {$x + $tap_width / 2}]] [ord::microns_to_dbu [expr {$::env(TOP_TRUNK_Y) + $tap_height / 2}]]]
  $blockage setSoft
}

save_checkpoint 2_floorplan
