# Kit views, threads and wire models shared by every OpenROAD stage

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

# Timing views at SS; the kit's cells first, so that the session is in ps and fF
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

proc load_checkpoint {name} {
  read_db $::out_dir/$name.odb
  read_sdc $::env(SDC_FUNC)
  source $::platform/setRC.tcl
}

proc save_checkpoint {name} {
  write_db $::out_dir/$name.odb
}

# Cells that the resizer may not pick
set dont_use_cells {}
foreach pattern $::env(DONT_USE) {
  set dont_use_cells [concat $dont_use_cells [get_lib_cells */$pattern]]
}
