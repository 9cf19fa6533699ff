# writes the top's [power] feed points for signoff/compositor.toml:
# BUMP_DATABASE=build/flow/compositor/results/asap7/compositor/base/6_final.odb BUMP_OUTPUT=sources.toml \
#   openroad -exit -no_init scripts/bump_sources.tcl
# Bumps stand on one 43.2 um array, with VDD and VSS alternating as on a checkerboard. Each bump
# is modelled by its 16 um pad, which lands on every strap of its rail beneath it: one feed point
# on each crossing of the rail's M9 and M8 straps inside the pad.
# The drop analysis meshes a strap only between its vias, so a point on bare strap would join nothing.
set bump_pitch 43.2
set pad_size 16.0

# array phase, in strap pitches from the centred array
# two pitches west, so that column 0's pads overlap the input FIFO's register files on the west edge
set column_shift -2
set row_shift 0

proc strap_centres {net layer axis} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$axis eq "x"} {
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      } else {
        lappend centres [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
    }
  }
  return [lsort -real -index 0 $centres]
}

# bump centres of one rail: {x y} pairs
proc bump_centres {rail} {
  global bump_pitch pad_size column_shift row_shift
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set columns [expr {int(floor($width / $bump_pitch))}]
  set rows [expr {int(floor($height / $bump_pitch))}]
  set left [expr {($width - ($columns - 1) * $bump_pitch) / 2.0}]
  set bottom [expr {($height - ($rows - 1) * $bump_pitch) / 2.0}]

  # centre each bump between a VDD and a VSS strap, so that a pad covers as many straps of either rail
  set net [$block findNet VDD]
  set other [$block findNet VSS]
  foreach supply [list $net $other] {
    foreach {layer axis} {M9 x M8 y} {
      if {[llength [strap_centres $supply $layer $axis]] < 2} {
        error "bump_sources: FAIL, [$supply getName] has fewer than two $layer straps"
      }
    }
  }
  set vertical [lmap supply [list $net $other] { lindex [strap_centres $supply M9 x] 0 0 }]
  set horizontal [lmap supply [list $net $other] { lindex [strap_centres $supply M8 y] 0 0 }]
  set strap_pitch [expr {[lindex [strap_centres $net M9 x] 1 0] - [lindex $vertical 0]}]
  set middle_x [expr {([lindex $vertical 0] + [lindex $vertical 1]) / 2.0}]
  set middle_y [expr {([lindex $horizontal 0] + [lindex $horizontal 1]) / 2.0}]
  set left [expr {$middle_x + (round(($left - $middle_x) / $strap_pitch) + $column_shift) * $strap_pitch}]
  set bottom [expr {$middle_y + (round(($bottom - $middle_y) / $strap_pitch) + $row_shift) * $strap_pitch}]
  set margin [expr {$pad_size / 2.0}]
  set right [expr {$left + ($columns - 1) * $bump_pitch}]
  set top [expr {$bottom + ($rows - 1) * $bump_pitch}]
  if {$left < $margin || $bottom < $margin || $right > $width - $margin || $top > $height - $margin} {
    error "bump_sources: FAIL, the array from ($left, $bottom) to ($right, $top) puts a pad outside the die"
  }
  set parity [expr {$rail eq "VDD" ? 0 : 1}]
  set centres {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 == $parity} {
        lappend centres [list [expr {$left + $i * $bump_pitch}] [expr {$bottom + $j * $bump_pitch}]]
      }
    }
  }
  return $centres
}

# feed points of one rail: {x y} pairs, or an error naming a bump that lands on no crossing
proc bump_points {rail} {
  global pad_size
  set net [[ord::get_db_block] findNet $rail]
  if {$net eq "NULL"} {
    error "bump_sources: FAIL, the database has no $rail net"
  }
  set columns [strap_centres $net M9 x]
  set rows [strap_centres $net M8 y]
  set half [expr {$pad_size / 2.0}]
  set points {}
  foreach bump [bump_centres $rail] {
    lassign $bump bump_x bump_y
    set found 0
    foreach column $columns {
      lassign $column x bottom top
      if {abs($x - $bump_x) > $half} {
        continue
      }
      foreach row $rows {
        lassign $row y left right
        if {abs($y - $bump_y) <= $half && $y >= $bottom && $y <= $top && $x >= $left && $x <= $right} {
          lappend points [list $x $y]
          incr found
        }
      }
    }
    if {!$found} {
      error "bump_sources: FAIL, the $rail bump at ($bump_x, $bump_y) covers no crossing of its M9 and M8 straps"
    }
  }
  return $points
}

if {[info exists ::env(BUMP_DATABASE)]} {
  read_db $::env(BUMP_DATABASE)
  set output [open $::env(BUMP_OUTPUT) w]
  foreach rail {VDD VSS} {
    if {[catch {bump_points $rail} points]} {
      puts $points
      exit 1
    }
    set lines [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $output "sources.$rail = \[\n  [join $lines ",\n  "],\n\]"
  }
  close $output
}
