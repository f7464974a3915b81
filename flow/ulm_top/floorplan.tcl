# Top floorplan: partition row on the south edge, crossbar band, frame banks, host side on the north
source flow/common/load.tcl
source flow/ulm_top/partition.tcl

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

set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set bank_y [expr {$margin + [snap_up [expr {$partition_height + $::env(CROSSBAR_BAND) - $margin}] $row_height]}]
set rows [expr {round(ceil(($bank_y + $sram_height + $::env(NORTH_BAND) - 2 * $margin) / $row_height))}]
set die_height [expr {2 * $margin + $rows * $row_height}]
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, bank row at %.3f um" \
  $die_width $die_height $partition_width $partition_height $channel $bank_y]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Partition row against the south edge, all in R0 so that the PHY pins face south
set index 0
foreach inst $partitions {
  set x [expr {$edge + $index * $partition_pitch}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] 0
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
dict for {bank pair} $banks {
  set partition [lindex $partitions $bank]
  set centre [expr {[ord::dbu_to_microns [[$partition getBBox] xMin]] + $partition_width / 2}]
  set west [expr {$site_width * round(($centre - $sram_width - $::env(MACRO_CHANNEL) / 2) / $site_width)}]
  set east [expr {$west + $sram_width + $::env(MACRO_CHANNEL)}]
  set east [expr {$site_width * round($east / $site_width)}]
  set mirrored [dict get $pair 0]
  $mirrored setOrient MY
  $mirrored setLocation [ord::microns_to_dbu $west] [ord::microns_to_dbu $bank_y]
  $mirrored setPlacementStatus FIRM
  set plain [dict get $pair 1]
  $plain setOrient R0
  $plain setLocation [ord::microns_to_dbu $east] [ord::microns_to_dbu $bank_y]
  $plain setPlacementStatus FIRM
}

# Pins
set pin_layer $::env(PIN_LAYER)
set pin_pitch $::env(PIN_PITCH)
set track_offset 0.012
set track_pitch 0.048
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

# Keep-out around each macro
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Taps and end caps; rows are cut around the macros by the same halo, and the slivers left in
# the partition channels are dropped, since they would hold little but taps
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(SYNTH_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 3.0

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
