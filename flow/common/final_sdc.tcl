# One mode's constraints as timed on the final layout; write_sdc resolves each port budget to its reference register
source flow/common/corners.tcl
read_db $out_dir/final.odb
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 2 $::env(SDC_OUT)
