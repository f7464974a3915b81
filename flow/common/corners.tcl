# Kit views at SS and FF for the stages from the clock tree on

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# Layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Setup is closed at SS and hold at SS and FF. The SRAM has only its typical view,
# which serves both corners; the SDC's derates give it twice the margin of a cell.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt $::env(SYNTH_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Wire models; the clock is estimated on M5, where the tree is routed
proc set_wire_models {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# A database with its clock tree: the SDC is read with propagated clocks, so that
# the port budgets count from the registers' mean clock arrival
proc load_tree {name} {
  read_db $::out_dir/$name.odb
  set_wire_models
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
}

proc save_checkpoint {name} {
  write_db $::out_dir/$name.odb
}

# Cells that the resizer may not pick
set dont_use_cells {}
foreach pattern $::env(DONT_USE) {
  set dont_use_cells [concat $dont_use_cells [get_lib_cells */$pattern]]
}
