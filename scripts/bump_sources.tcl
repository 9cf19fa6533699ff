# writes the top's [power] feed points for signoff/compositor.toml:
# BUMP_DATABASE=build/flow/compositor/results/asap7/compositor/base/6_final.odb BUMP_OUTPUT=sources.toml \
#   openroad -exit -no_init scripts/bump_sources.tcl
# one bump of each rail on every crossing of its M9 and M8 straps, a 43.2 um grid a rail, fed at
# the crossing's via array
# The drop analysis meshes a strap only between its vias, so a feed point on bare strap joins
# nothing: bumps 6 um apart along M9 left two of every three VSS points without current, and VSS
# dropped 28% against VDD's 18%.
read_db $::env(BUMP_DATABASE)
set output [open $::env(BUMP_OUTPUT) w]
set block [ord::get_db_block]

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

foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set points {}
  set rows [strap_centres $net M8 y]
  foreach column [strap_centres $net M9 x] {
    lassign $column x bottom top
    foreach row $rows {
      lassign $row y left right
      if {$y >= $bottom && $y <= $top && $x >= $left && $x <= $right} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {![llength $points]} {
    puts "bump_sources: FAIL, no crossing of M9 and M8 straps on $rail"
    exit 1
  }
  puts $output "sources.$rail = \[\n  [join $points ",\n  "],\n\]"
}
close $output
