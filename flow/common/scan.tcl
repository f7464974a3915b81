# Scan swap: every DFFHQNx1 becomes its SDFHx1 twin; chains are stitched after placement
source flow/common/load.tcl
load_checkpoint 3_pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> tag]} continue
  set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$tag]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }

  # Until the chains are stitched, each flop shifts its own output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFHx1"

save_checkpoint 4_scan
