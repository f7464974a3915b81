# Global placement
source flow/common/load.tcl
load_checkpoint 4_scan

set_dont_use $dont_use_cells
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

save_checkpoint 5_gpl
