# Floorplan: outline from the starting utilization, pins, macros, taps
source flow/common/load.tcl

read_verilog $out_dir/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)

# Standard cells are counted as scan flops, since the swap follows the grid
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx1_ASAP7_75t_(.*)$} [$master getName] -> tag]} {
    set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$tag]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core from the starting utilization, or the outline frozen with the RTL
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTIL)}]
set row_height 0.270
set site_width 0.054
set core_width [expr {$site_width * round(sqrt($core_area * $::env(ASPECT)) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set margin $::env(CORE_MARGIN)
puts [format "floorplan: cells %.1f um2 after scan, macros %.1f um2, core %s x %s um, utilization %.4f" \
  $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Level's pins and macros
source flow/$::env(LEVEL)/floorplan.tcl

# Keep-out around each macro
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Taps and end caps; rows are cut around the macros by the same halo
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(SYNTH_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_checkpoint 2_floorplan
