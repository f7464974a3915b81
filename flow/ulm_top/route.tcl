# Detailed route and fill
source flow/ulm_top/corners.tcl
load_checkpoint 8_grt

# SRAM pins onto the M5 tracks
# The SRAM's pins are 24 nm squares on M4 at its edge. The floorplan snaps a mirrored SRAM to
# the site grid, which can leave that edge off the M5 tracks, and the router then finds no path
# to its pins (DRT-0255). We move each SRAM by the remainder; its keep-out holds no cell.
set block [ord::get_db_block]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridPatternX 0] origin count step
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(MACROS) [[$inst getMaster] getName]] < 0} continue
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

# The router's passes are capped, so that a top with failing timing still reaches its
# hand-off views; the DRC report lists what is left
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $out_dir/9_route_drc.rpt -save_guide_updates -verbose 1

# ASAP7's LEFs carry no antenna rules, so there is nothing to check or repair

write_db $out_dir/9_droute.odb

# Fill after routing: the fillers have no signal pins. Each threshold voltage has its own
# implant layer, so each named filler is taken in every flavour of the synthesis.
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
