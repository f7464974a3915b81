# Power grid of the top: rails on M1 and M2, straps on M5, and an M6 and M7 mesh whose M7 straps cross the partitions
source flow/common/load.tcl
source flow/ulm_top/partition.tcl
load_checkpoint 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The strip buffers are kept from repair, and global_connect passes over kept cells, so their
# mark is lifted while they join the supplies
set block [ord::get_db_block]
set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "pdn: [llength $kept] kept cells joined to the supplies"

set_voltage_domain -name CORE -power VDD -ground VSS

# V6 cuts of pdngen's arrays stand 34 nm apart where the rules want 45: hence the cut pitch
set v6_pitch {0.078 0.078}

define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_TOP)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.832 -pitch 10.752 -offset 2.048
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch

# SRAM supply bars on M4, joined from the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partition supply pins on M6, joined from the M7 straps that cross them; the halo keeps the
# core grid's M5 and M6 out of the channels, where they would reach into the partitions
set channel_halo [expr {$::env(PARTITION_CHANNEL) / 2}]
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $::env(PARTITION) -halo [list $channel_halo 0 $channel_halo 0]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $v6_pitch

pdngen

# Feed points for sign-off: the chip's M8 straps run east to west in rows 43.2 um apart and land on
# every M7 strap that they cross. Over the partition row the top has only the vertical M7, so each
# M7 strap is fed where an M8 row crosses it; with every fourth strap fed, a partition's current
# ran sideways through its own 0.288 um M6 pins to reach a fed strap, and two fed straps fell in
# channels with no partition pin below.
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set feed_pitch $::env(FEED_PITCH)
set feed_rows {}
for {set y [expr {$die_height / 2 - $feed_pitch * floor($die_height / 2 / $feed_pitch)}]} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
  lappend feed_rows [format %.3f $y]
}
set sources [open $out_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box getDY] < 0.9 * [$die dy]} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] < 2} {
    error "pdn: $net_name has no M7 straps across the die"
  }
  set points {}
  foreach centre $centres {
    foreach y $feed_rows {
      lappend points [format {["M7", %.3f, %s]} [ord::dbu_to_microns $centre] $y]
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "pdn: $net_name fed at [llength $points] points on M7"
}
close $sources

save_checkpoint 3_pdn
