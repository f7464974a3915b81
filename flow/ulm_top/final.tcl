# Hand-off views of the routed top: database, DEF, netlist, SPEF at each corner, timing and a picture
source flow/ulm_top/corners.tcl
load_checkpoint $::env(ECO_LAST)
source flow/ulm_top/clock.tcl

# Nets named like an instance
# The tree stage names each buffer's output net after the buffer. In SPEF a net's inner node
# (net:3) then reads as that instance's pin, and the reader drops the net's parasitics
# (STA-1652), so those nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename ${name}_net
  incr renamed
}
puts "final: $renamed nets renamed apart from their drivers"

# Database and DEF ahead of extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
# Netlist without the fillers, which have no signal pins and are millions at the top
set fillers {}
foreach filler $::env(FILL_CELLS) {
  foreach vt $::env(SYNTH_VT) {
    lappend fillers [regsub {_R$} $filler _[string map {VT ""} $vt]]
  }
}
write_verilog -remove_cells $fillers $out_dir/final.v

# ASAP7 has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $out_dir/final_$corner.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/final_$corner.spef
}

# The constraints after the parasitics: the port budgets stand against the register whose clock
# arrival is nearest the mean, which the SDC chooses when it is read, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Timing on the extracted parasitics
report_checks -path_delay max -corner SS -format slack_only -digits 1 > $out_dir/final_report.txt
foreach corner {SS FF} {
  report_checks -path_delay min -corner $corner -format slack_only -digits 1 >> $out_dir/final_report.txt
}
report_clocks_at_registers
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -corner SS -fields {slew cap fanout} -digits 1 > $out_dir/final_paths.txt
report_checks -path_delay min -group_path_count 5 -corner FF -digits 1 >> $out_dir/final_paths.txt

# Supply nets hidden, so that cells and signal wires show
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/final.png
