# Electrical repair and detailed placement
source flow/common/load.tcl
load_checkpoint 5_gpl

set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
estimate_parasitics -placement
repair_design

# Setup repair on the placed netlist
# Sizing and buffering here show what the clock tree stage has to start
# from, so that long RTL paths are told apart from placement.
repair_timing -setup -setup_margin 0

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers join the supplies
global_connect

save_checkpoint 6_place
