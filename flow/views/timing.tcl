# Liberty model of the partition at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Kit cells at this corner only
foreach vt $::env(PARTITION_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(PARTITION_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(PARTITION_ODB)

# The partition's constraints without set_driving_cell, which write_timing_model would add
# into every arc, and without the south strip's terms (its clock latency and the strip_ figures
# in the RMMI port delays). The top times its own drivers and strip buffers.
set source [open $::env(VIEW_SDC)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set sdc $::env(VIEWS)/$::env(VIEW).sdc
set kept [open $sdc w]
set command ""
foreach line $lines {
  append command $line "\n"
  if {![info complete $command]} continue
  if {![regexp {^\s*(set_driving_cell|set_clock_latency)\M|\mstrip_} $command]} {
    puts -nonewline $kept $command
  }
  set command ""
}
close $kept

# The SDC places the port budgets against the registers' mean clock arrival, which it
# measures when it is read: the parasitics come first
if {$::env(PARTITION_CLOCKS) eq "propagated"} {
  read_spef $::env(PARTITION_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  read_sdc $sdc
}

# An ICG whose SE is held at 1 passes no edge in OpenSTA, so a shift view would lose the arcs of
# the chain ends behind clock gates. scan_en is left free instead and carries no path of its own.
if {[llength [get_ports -quiet scan_en]] && $::env(VIEW_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

set name [string tolower $::env(VIEW)]
set view $::env(VIEWS)/$::env(VIEW).lib
write_timing_model -library_name $name -cell_name $::env(PARTITION) $view

# Before the partition's clock tree is built, write_timing_model takes the unbuffered clock nets
# (3 to 6 ns) as its insertion delay, while the top's own clocks are still ideal. We zero the
# clock tree paths of such a view, so that both levels are timed with ideal clocks.
if {$::env(PARTITION_CLOCKS) eq "ideal"} {
  set source [open $view]
  set lines [split [read $source] "\n"]
  close $source
  set tree_values 0
  set zeroed 0
  set output [open $view w]
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set tree_values 2
    } elseif {$tree_values > 0 && [regsub {values\("[^"]*"\)} $line {values("0.0")} line]} {
      incr tree_values -1
      incr zeroed
    }
    puts $output $line
  }
  close $output
  if {$zeroed == 0} {
    error "views: no clock tree path found in $view"
  }
  puts "views: $zeroed clock tree delays of $view set to 0"
}
