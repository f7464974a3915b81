# A net named like an instance reads in SPEF as that instance's pin and loses its parasitics
# (STA-1652), so such a net takes a suffix. The ECO's extraction session and its repair session
# both apply this rule to the same routed database, so the names in the SPEF match.
proc suffix_instance_named_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  return $renamed
}
