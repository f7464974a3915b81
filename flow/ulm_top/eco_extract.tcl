# ECO, first session: parasitics of the routed top, extracted as sign-off extracts them
#
# A session of its own, whose database is not saved: extract_parasitics rewrites every routed
# wire in its own order and drops the router's patch shapes. In build 10 the ECO extracted in
# its repair session and saved that database; its detailed route then read 3,948 patches fewer
# in the first 3,000 nets, met 1.4 million violations in its first pass and stopped on broken
# nets (haddr[13] among them, a net that the ECO had not changed).
source flow/ulm_top/corners.tcl
load_checkpoint $::env(ECO_SOURCE)
source flow/ulm_top/net_names.tcl
puts "eco: [suffix_instance_named_nets [ord::get_db_block]] nets renamed after instances"

# Via resistances in ohms are the kit's figures from its setRC.tcl; the technology LEF gives
# none, and sign-off counts them. OpenRCX with these rules was seen to take none of them: the
# tree stage's trunk SPEF came out the same, net by net, with and without (top build 11).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$::env(ECO_STAGE)_start.spef
