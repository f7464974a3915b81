# Port partition: PHY pins on the south edge, core side on the north, SRAM pair in the east half

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set pin_layer $::env(PIN_LAYER)
set track_offset 0.012
set track_pitch 0.048

proc snap_to_track {x} {
  expr {$::track_offset + $::track_pitch * round(($x - $::track_offset) / $::track_pitch)}
}

proc port_bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  lsort -dictionary $names
}

# Spread groups along one edge, west to east, with a gap of one slot between groups
proc place_edge {groups y} {
  set slots [expr {[llength $groups] - 1}]
  foreach group $groups {
    incr slots [llength $group]
  }
  set die [[ord::get_db_block] getDieArea]
  set x0 [ord::dbu_to_microns [$die xMin]]
  set width [ord::dbu_to_microns [$die dx]]
  set step [expr {($width - 4.0) / ($slots - 1)}]
  set slot 0
  foreach group $groups {
    foreach name $group {
      place_pin -pin_name $name -layer $::pin_layer -pin_size {0.024 0.48} \
        -location [list [snap_to_track [expr {$x0 + 2.0 + $slot * $step}]] $y] -force_to_die_boundary
      incr slot
    }
    incr slot
  }
}

# Each clock sits in the middle of its lane's pins
proc centred {bits clock} {
  set half [expr {[llength $bits] / 2}]
  concat [lrange $bits 0 [expr {$half - 1}]] [list $clock] [lrange $bits $half end]
}

set rx0 [centred [concat [port_bits rmmi_rx0_data*] [port_bits rmmi_rx0_ctrl*]] rx_symclk0]
set rx1 [centred [concat [port_bits rmmi_rx1_data*] [port_bits rmmi_rx1_ctrl*]] rx_symclk1]
set tx [concat [port_bits rmmi_tx0_data*] [port_bits rmmi_tx0_ctrl*] tx_symclk \
  [port_bits rmmi_tx1_data*] [port_bits rmmi_tx1_ctrl*]]
set phy [port_bits phy_*]
place_edge [list $rx0 $rx1 $tx $phy] [ord::dbu_to_microns [$die yMin]]

# North edge: everything else, in the order of the core-side data flow
set south [concat $rx0 $rx1 $tx $phy]
set north {}
foreach pattern {core_rx_* core_tx_* core_clk core_rst_n park_* reg_* irq scan_* test_mode} {
  foreach name [port_bits $pattern] {
    if {$name ni $south && $name ni $north} {
      lappend north $name
    }
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  if {$name ni $south && $name ni $north} {
    error "floorplan: port $name has no edge"
  }
}
place_edge [list $north] [ord::dbu_to_microns [$die yMax]]

# SRAM pair against the north edge, pins facing across the channel, centred over the TX pins
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  error "floorplan: expected two fakeram_256x64, found [llength $srams]"
}

set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $sram_width + $channel}]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set tx_clock [[$block findBTerm tx_symclk] getBBox]
set centre [expr {[ord::dbu_to_microns [expr {[$tx_clock xMin] + [$tx_clock xMax]}]] / 2}]
set west [expr {$centre - $pair_width / 2}]
set west [expr {max($west, ($core_x0 + $core_x1) / 2)}]
set west [expr {min($west, $core_x1 - $pair_width)}]

# A column narrower than a tap span east of the pair only makes short rows: close it
if {$core_x1 - ($west + $pair_width) < 15.0} {
  set west [expr {$core_x1 - $pair_width}]
}

set site_width 0.054
set west [expr {$core_x0 + $site_width * floor(($west - $core_x0) / $site_width)}]
set top [expr {$core_y1 - $sram_height}]
set top [expr {[ord::dbu_to_microns [$core yMin]] + 0.270 * floor(($top - [ord::dbu_to_microns [$core yMin]]) / 0.270)}]

# West SRAM mirrored, so that its pins face east into the channel
set mirrored [lindex $srams 0]
set plain [lindex $srams 1]
$mirrored setOrient MY
$mirrored setLocation [ord::microns_to_dbu $west] [ord::microns_to_dbu $top]
$mirrored setPlacementStatus FIRM
set east [expr {$west + $sram_width + $channel}]
set east [expr {$core_x0 + $site_width * round(($east - $core_x0) / $site_width)}]
$plain setOrient R0
$plain setLocation [ord::microns_to_dbu $east] [ord::microns_to_dbu $top]
$plain setPlacementStatus FIRM
puts "floorplan: [$mirrored getName] MY at $west, [$plain getName] R0 at $east, top row $top"
