# ECO, scan shift session: hold and removal in shift on the routed wires' parasitics
# The shift stage before the route balanced the top's scan branches at SS on placement
# estimates. Its hclk delay line is a chain of small buffers, which speed up more from SS to FF
# than the core clock's trunk of long wires: in build 11 the hclk registers took scan_clk 25 ps
# before the core registers at SS and 97 ps before them at FF, and the held AHB-Lite fields into
# the core registers missed shift hold by 47.3 ps at FF. The functional session's repair, which
# reads the functional constraints alone, never saw these paths.
set partition_view _shift
source flow/ulm_top/corners.tcl
read_db $out_dir/$::env(ECO_SOURCE).odb
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
source flow/ulm_top/clock.tcl
source flow/ulm_top/pass_through.tcl
source flow/ulm_top/reset_delay.tcl
set block [ord::get_db_block]

# Nets named like instances take the suffix that the extraction session gave them
source flow/ulm_top/net_names.tcl
puts "eco: [suffix_instance_named_nets $block] nets renamed after instances"

# Cells and connections of the routed database
# The functional session compares against this record: unchanged cells stay where they are,
# and only nets whose pins changed or moved lose their wires.
set record [open $out_dir/$::env(ECO_STAGE)_start.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  puts $record [list inst [$inst getName] $master {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  puts $record [list net [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]]
}
close $record
remove_fillers

# The constraints after the parasitics: the port budgets stand against the register whose clock
# arrival is nearest the mean, which the SDC chooses when it is read, as sign-off does
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$::env(ECO_STAGE)_start.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
keep_pass_through_nets
set_dont_use $dont_use_cells

# An ICG whose SE is held at 1 passes no edge in OpenSTA, so scan_en is left free, as in the
# shift stage, and both the shift and the capture paths are held
unset_case_analysis [get_ports scan_en]

# Hold on the paths to and from the partitions' pins is left to the shift stage before the
# route, which balances the partitions' scan_clk pins first. In build 12, whose shift stage did
# not, this session padded the paths into the partitions' scan_in pins, which the functional
# mode times as chain ends with 311 ps of input delay (-76.5 ps of setup at u_port0/scan_in[0]
# after the functional repair), and in its second round put 850 cells on paths from the
# partitions into the crossbar, which took the functional setup from -17.4 to -195.5 ps.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(PARTITION)"]]
set_false_path -hold -to $partition_pins
set_false_path -hold -from $partition_pins

report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(ECO_SHIFT_HOLD_BUFFER_PERCENT)} message]} {
  puts "eco: shift hold repair stopped: $message"
}
report_worst_slack -min -digits 1

set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
proc estimate_nets {before after} {
  est::estimate_parasitic_net [sta::find_net [$before getName]]
  est::estimate_parasitic_net [sta::find_net [$after getName]]
}
puts "eco: [delay_reset_pins $delay_master eco_reset_delay_$::env(ECO_STAGE) estimate_nets $::env(ECO_REMOVAL_MARGIN)] delay buffers ahead of reset pins"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# The RMMI ports' kept nets stay unrepaired and lead the report above, so the registers' own
# worst paths follow
report_checks -path_delay min -to [all_registers -data_pins] -group_path_count 5 -digits 1

# The new cells are legalized with those of the functional session
write_db $out_dir/$::env(ECO_STAGE)_shift.odb
