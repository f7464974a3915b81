# ECO, last session: detailed route of the changed nets, macro pins, and filler cells again
source flow/ulm_top/corners.tcl
load_checkpoint $::env(ECO_STAGE)_grt
set block [ord::get_db_block]

# Nets of the pins at which an earlier attempt stopped with DRT-1231, and of the cells beside them
# The router ends the whole session there, so the stage starts this session again.
source flow/common/eco_neighbours.tcl
set stopped {}
set stopped_cells {}
foreach file [glob -nocomplain $out_dir/$::env(ECO_STAGE)_route_*.log] {
  set log [open $file]
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} [read $log]] {
    set iterm [$block findITerm $pin]
    dict set stopped [[$iterm getNet] getName] [$iterm getNet]
    lappend stopped_cells [$iterm getInst]
  }
  close $log
}
if {[llength $stopped_cells]} {
  set stopped [dict merge $stopped [data_nets [neighbour_cells $block $stopped_cells]]]
}
if {[dict size $stopped]} {
  foreach net [dict values $stopped] {
    if {[$net getWireType] eq "FIXED"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  puts "eco: [dict size $stopped] nets routed again after DRT-1231 at [llength $stopped_cells] pins"
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTING_ADJUSTMENT)
  global_route -congestion_iterations 50 -verbose
}

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $out_dir/$::env(ECO_STAGE)_drc.rpt -save_guide_updates -verbose 1

source flow/ulm_top/pin_repair.tcl
repair_macro_pins $::env(PIN_REPAIR_REACH) $::env(MACRO_CHANNEL)

set fillers {}
foreach filler $::env(FILL_CELLS) {
  foreach vt $::env(SYNTH_VT) {
    lappend fillers [regsub {_R$} $filler _[string map {VT ""} $vt]]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_checkpoint $::env(ECO_STAGE)
