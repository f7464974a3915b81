# Hold repair in scan shift: scan_clk reaches every domain through its clock mux, so paths
# between domains, which the functional SDC bounds by maximum delay only, get a hold check here
source flow/common/corners.tcl
read_db $out_dir/7_cts.odb
set_wire_models
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]

# An ICG whose SE is held at 1 passes no edge in OpenSTA, which would leave the registers
# behind it untimed. scan_en is left free instead, so both the shift and the capture paths are held.
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use_cells
set_placement_padding -global -left 1 -right 1

# scan_en is a constant in the functional SDC, so the placement's repair left its 12,000 loads
# on one net; it gets its buffer tree here, where it switches
repair_design

# Hold buffers by cause, before and after
source scripts/scan/domains.tcl
report_buffer_counts "shift, before hold repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $::env(HOLD_BUFFER_PCT)
report_worst_slack -min -digits 1
report_buffer_counts shift

detailed_placement
check_placement -verbose
global_connect

save_checkpoint 7_shift
