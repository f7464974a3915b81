# Detailed route and fill
source flow/ulm_top/corners.tcl
load_checkpoint 8_grt

# Trunk wires laid again with the signals
# Kept as the tree stage routed them, fixed, one trunk net (core_clk_tap_19_out) came apart in
# the router's third pass (DRT-0206), with its spacing rule and without it: the router repairs
# a pre-routed net's wires like any other's. The trunk's wires go, and the router lays them
# again along their global routes, with the rule; the ECO stage trims the taps on the result.
set block [ord::get_db_block]
set relaid 0
foreach net [$block getNets] {
  if {[$net getWireType] ne "FIXED"} continue
  if {[llength [$net getGuides]] == 0} {
    error "route: trunk net [$net getName] has no global route"
  }
  odb::dbWire_destroy [$net getWire]
  $net setWireType ROUTED
  incr relaid
}
puts "route: $relaid trunk nets laid again with the signals"

# The router's passes are capped, so that a top with failing timing still reaches its
# hand-off views; the DRC report lists what is left
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $out_dir/9_route_drc.rpt -save_guide_updates -verbose 1

# Macro pins that the route passed by, reached along their own track
source flow/ulm_top/pin_repair.tcl
repair_macro_pins $::env(PIN_REPAIR_REACH) $::env(MACRO_CHANNEL)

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
