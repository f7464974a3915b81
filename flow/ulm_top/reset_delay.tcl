# Removal at the reset synchronizers, which hold repair leaves
# The reset ports count from the mean scan clock arrival, and the core clock reaches the
# synchronizers well after it. Delay ahead of each asynchronous pin delays only the assertion
# of an asynchronous reset, which nothing times against. Each buffer is named prefix_N and
# followed by the update command, which brings the parasitics up to date. Buffers go in until
# the removal slack reaches the margin (ps).
proc delay_reset_pins {master prefix update margin} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {RESETN SETN} || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
      set added 0
      while {[string is double -strict [set slack [get_property $pin slack_min]]] && $slack < $margin && $added < 20} {
        set name ${prefix}_$count
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $name]
        set before [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm A] connect $before
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr count
        incr added
        uplevel #0 $update [list $before $net]
      }
      if {$added} {
        puts [format "reset delay: %d buffers ahead of %s, removal slack %.1f ps" $added [get_full_name $pin] \
          [get_property $pin slack_min]]
      }
    }
  }
  return $count
}
