# Detailed route and filler cells
source flow/common/corners.tcl
load_tree 8_grt

# SRAM pins onto the M5 tracks
# The pins are 24 nm squares on M4 at the macro's channel edge. The floorplan snaps the mirrored
# SRAM to the site grid, which leaves its pin edge 22 nm off the M5 tracks, and the router then
# found no path to six of its pins (DRT-0255). We move each SRAM by that remainder; its keep-out
# holds no cell, and its M4 supply bars still run under their vias.
set block [ord::get_db_block]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridPatternX 0] origin count step
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set edge [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] : $x}]
  set offset [expr {($edge - $origin) % $step}]
  if {$offset == 0} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $offset}] $y
  $inst setPlacementStatus $status
  puts "route: [$inst getName] moved [ord::dbu_to_microns [expr {-$offset}]] um onto the M5 tracks"
}

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $out_dir/9_route_drc.rpt -save_guide_updates -verbose 1
write_db $out_dir/9_droute.odb

# Filler cells only: decap cells placed among finished wires can break their spacing.
# Each threshold voltage has its own implant layer, so each named filler is taken in
# every flavour of the synthesis.
set fillers {}
foreach filler $::env(FILL_CELLS) {
  foreach vt $::env(SYNTH_VT) {
    lappend fillers [regsub {_R$} $filler _[string map {VT ""} $vt]]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_checkpoint 9_route
