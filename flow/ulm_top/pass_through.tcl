# Nets from the top's pN_ pins straight into a partition pin
# Their timing is the partition's own budget, signed off with the partition. A buffer that
# repair puts on one can only stand in a channel, and its wires must then cross the
# partition, which is closed on M1 to M6, so global routing overflows. Repair leaves them
# alone. Symbol clocks are left out, because the tree stage moves their pins.
proc keep_pass_through_nets {} {
  set kept 0
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {![regexp {^p\d+_} $name] || [regexp {symclk} $name]} continue
    set net [$term getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      error "pass_through: $name reaches [llength $iterms] pins, expected one partition pin"
    }
    if {[[[[lindex $iterms 0] getInst] getMaster] getName] ne $::env(PARTITION)} {
      error "pass_through: $name drives [[[lindex $iterms 0] getInst] getName], not a partition"
    }
    $net setDoNotTouch 1
    incr kept
  }
  puts "pass_through: $kept nets kept from repair"
}
