# Last ECO on the routed database: threshold swaps only. Cells on the paths that miss setup at
# SS, timed with the routed database's extracted parasitics, take the SLVT cell of the same
# size. It has the same footprint and pins, so every wire stays as routed and the extracted
# parasitics still hold, where the resizer's repairs turn the changed nets into placement
# estimates. A cell is swapped only while the hold slack through it at SS and FF stays at
# ECO_VT_HOLD_FLOOR or more. Hold buffers and port buffers are left alone. The parasitics come
# from eco_extract.tcl in a session of its own: extraction rewrites the database's wires in
# memory, and a database saved after it streamed with a tenth of its route segments.
source flow/common/corners.tcl
read_db $out_dir/$::env(ECO_SOURCE).odb
set block [ord::get_db_block]

read_spef -corner ss $out_dir/$::env(ECO_STAGE)_start.spef
read_spef -corner ff $out_dir/$::env(ECO_STAGE)_start.spef

# Worst slack in ps over the path groups, from a path search: after replace_cell the cached
# worst slack of OpenSTA read -1032.7 ps where every group's worst path met
proc worst {min_max} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $min_max] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return [format %.1f $worst]
}

# Worst hold slack through a cell's outputs over both corners, in ps
proc min_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_VT_SETUP_MARGIN)
set hold_floor $::env(ECO_VT_HOLD_FLOOR)
puts "eco_vt: start setup [worst max] ps, hold [worst min] ps"

set swaps {}
for {set pass 1} {$pass <= 8} {incr pass} {
  set count 0
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  # Candidates are taken from every path first: a swap retimes the design and ends the paths
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $candidates $name] < 0} {
        lappend candidates $name
      }
    }
  }
  foreach name $candidates {
    if {[dict exists $swaps $name]} continue
    if {[string match hold* $name] || [string match port_buffer* $name]} continue
    set inst [get_cells $name]
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> base vt]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} continue
    set lib_cell [get_lib_cells -quiet */${base}SL]
    if {[llength $lib_cell] == 0} continue
    if {[min_hold_slack $inst] < $hold_floor + 10.0} continue
    replace_cell $inst [lindex $lib_cell 0]
    if {[min_hold_slack $inst] < $hold_floor} {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      continue
    }
    dict set swaps $name "$cell ${base}SL"
    incr count
  }
  puts "eco_vt: pass $pass, [llength $paths] endpoints under $margin ps, $count cells swapped, setup [worst max] ps"
  if {$count == 0} {
    break
  }
}

foreach {name change} $swaps {
  puts "eco_vt: swap $name $change"
}
puts "eco_vt: [dict size $swaps] cells swapped; setup [worst max] ps, hold [worst min] ps"
report_checks -path_delay max -group_path_count 5 -format end

save_checkpoint $::env(ECO_STAGE)
