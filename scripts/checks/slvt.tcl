# SLVT share of the standard cells of a level, and at the top also of the flat chip with its eight partitions
set limit 35.0

proc verdict {status figure} {
  set line "slvt: $status $figure"
  puts $line
  set file [open $::env(VERDICT) w]
  puts $file $line
  close $file
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Standard cells and SLVT cells of one database; taps, end caps, fill and decaps are not counted
proc count_cells {path top} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $top} {
    error "$path holds [$block getName], not $top"
  }
  set cells 0
  set slvt 0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      error "$name in $path is no ASAP7 cell of a known threshold"
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  if {!$cells} {
    error "no standard cell in $path"
  }
  return [list $cells $slvt $blocks]
}

proc share {slvt cells} {
  expr {100.0 * $slvt / $cells}
}

if {[catch {
  lassign [count_cells $::env(ODB) $::env(TOP)] cells slvt blocks
  set own [share $slvt $cells]
  set figure [format "%.1f%% SLVT (%d of %d cells, limit %.0f%%)" $own $slvt $cells $limit]
  set worst $own

  # Flat total: the top's own cells and each partition instance's
  if {$::env(TOP) eq "ulm_top"} {
    set copies [expr {[dict exists $blocks ulm_port] ? [dict get $blocks ulm_port] : 0}]
    if {$copies != 8} {
      error "$copies ulm_port instances at the top, not 8"
    }
    lassign [count_cells $::env(PARTITION_ODB) ulm_port] port_cells port_slvt
    set flat_cells [expr {$cells + $copies * $port_cells}]
    set flat_slvt [expr {$slvt + $copies * $port_slvt}]
    set flat [share $flat_slvt $flat_cells]
    set figure [format "%s at the top's own cells, %.1f%% flat (%d of %d cells with 8 x %d of the partition)" \
      $figure $flat $flat_slvt $flat_cells $port_cells]
    set worst [expr {max($own, $flat)}]
  }
} message]} {
  verdict FAIL "error: $message"
}

verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}] $figure
