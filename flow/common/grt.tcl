# Global route, timing repair on its parasitics, antenna check
source flow/common/corners.tcl
source flow/common/tree_report.tcl
load_tree 7_shift

set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)

global_route -congestion_iterations 50 -congestion_report_file $out_dir/8_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics; the changed nets are routed again incrementally
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PCT)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/8_grt_congestion_final.rpt -verbose
global_connect

estimate_parasitics -global_routing

# The kit's technology LEF has no antenna rules and no diode cell, so there is nothing for
# repair_antennas to act on; the check still runs, so that a rule added later shows here
check_antennas -verbose

save_checkpoint 8_grt
write_stage_report 8_grt "global route"
