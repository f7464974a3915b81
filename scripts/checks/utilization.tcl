# Partition's starting utilization: synthesized cells as scan flops and the SRAMs, over the core of the delivered database
set platform $::env(FLOW_HOME)/platforms/asap7
set target 0.54

proc verdict {status figure} {
  set line "utilization: $status $figure"
  puts $line
  set file [open $::env(VERDICT) w]
  puts $file $line
  close $file
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {[catch {
  foreach input [list $::env(NETLIST) $::env(ODB)] {
    if {![file readable $input]} {
      error "cannot read $input"
    }
  }

  # Cells of the synthesized netlist, each DFFHQNx1 at the area of the scan twin that replaces it;
  # the reset synchronizers' flops stay as they are
  suppress_message ORD 2011
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $::env(NETLIST)
  link_design ulm_port

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  set srams 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "fakeram_256x64"} {
      set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
      incr srams
      continue
    }
    if {[$master isBlock] || ![string match *_ASAP7_75t_* $name]} {
      error "unexpected master $name in the netlist"
    }
    if {[regexp {^DFFHQNx1_ASAP7_75t_(.*)$} $name -> tag]} {
      set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$tag]
      incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr cells
  }
  if {$srams != 2} {
    error "$srams SRAMs in the netlist, not 2"
  }

  # Core of the delivered database
  set delivered [odb::dbDatabase_create]
  odb::read_db $delivered $::env(ODB)
  set block [[$delivered getChip] getBlock]
  if {[$block getName] ne "ulm_port"} {
    error "[$::env(ODB)] holds [$block getName], not ulm_port"
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]

  # The floorplan rounds the core's width to sites and then its height to whole rows, so the
  # outline may miss the target by at most half a row over the core's height
  set row [[lindex [$block getRows] 0] getSite]
  set tolerance [expr {$target * [$row getHeight] / 2.0 / [$core dy]}]

  set dbu [$block getDbUnitsPerMicron]
  set figure [format "%.2f%% (target 54%% +- %.2f points): %d cells with %d flops as SDFHx1, %.1f um2, and %d SRAMs, %.1f um2, over a core of %.2f x %.2f um" \
    [expr {100 * $utilization}] [expr {100 * $tolerance}] $cells $flops [expr {$cell_area / $dbu / $dbu}] \
    $srams [expr {$macro_area / $dbu / $dbu}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
} message]} {
  verdict FAIL "error: $message"
}

verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}] $figure
