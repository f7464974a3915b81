# One mode's constraints as timed on the final top; write_sdc resolves each port budget to its reference register
source flow/ulm_top/corners.tcl
read_db $out_dir/final.odb
source $platform/setRC.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 2 $::env(SDC_OUT)
