# Bounded repair at SS and FF, then global route
source flow/ulm_top/corners.tcl
load_checkpoint 7_shift
source flow/ulm_top/clock.tcl
source flow/ulm_top/pass_through.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTING_ADJUSTMENT)

# Repair on placement parasitics, ahead of the route
# With global-route parasitics every move reroutes its nets incrementally: repair_design had not
# finished after 30 minutes, setup repair over 1,423 endpoints took 15, and the incremental
# router once stopped with an edge's usage underflowed (GRT-0229, usage=65535). So the top
# is repaired on placement parasitics, setup only on its worst endpoints, and routed once.
keep_pass_through_nets
estimate_with_trunk
report_clocks_at_registers
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Slew is repaired with a margin, since the global route's wires read slower than these estimates
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)

# Setup repair leaves the shift stage's hold buffers in place
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS) -skip_last_gasp -skip_buffer_removal

# Hold repair ends with RSZ-0060 when it reaches its buffer cap; the stage goes on with the
# misses left, which the reports below list
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "grt: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

# New cells join the supplies
global_connect

global_route -congestion_iterations 100 -congestion_report_file $out_dir/8_congestion.rpt -verbose

estimate_with_trunk -global_routing
report_clocks_at_registers
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_checkpoint 8_grt
