# pin slots on the west and east edges: every second track of each layer between two heights, bottom up
proc edge_slots {layer_names low high} {
  set block [ord::get_db_block]
  set slots {}
  foreach layer_name $layer_names {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set step 0
    foreach y [lsort -integer [[$block findTrackGrid $layer] getGridY]] {
      if {$y > $low && $y < $high && [incr step] % 2 == 0} {
        lappend slots [list $y $layer_name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# the count slots nearest a height, bottom up
proc slots_near {slots y count} {
  set ranked [lsort -integer -index 2 [lmap slot $slots {list {*}$slot [expr {abs([lindex $slot 0] - $y)}]}]]
  return [lsort -integer -index 0 [lmap slot [lrange $ranked 0 [expr {$count - 1}]] {lrange $slot 0 1}]]
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# pins in order, spread evenly over the slots, each long enough for its layer's minimum area
proc place_on_edge {names slots side} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $names]
  set available [llength $slots]
  if {$count > $available} {
    error "$count pins need more than the $available slots of the edge"
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $available / $count)}]] y layer_name
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {4.0 * [$layer getPitch] / $dbu}]
    if {$side eq "west"} {
      set x [expr {double([$die xMin]) / $dbu + $length / 2}]
    } else {
      set x [expr {double([$die xMax]) / $dbu - $length / 2}]
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list $x [expr {double($y) / $dbu}]] \
      -pin_size [list $length $width] -force_to_die_boundary
  }
}
