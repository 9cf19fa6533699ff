# writes the top's [power] feed points for signoff/compositor.toml:
# BUMP_DATABASE=build/flow/compositor/results/asap7/compositor/base/6_final.odb BUMP_OUTPUT=sources.toml \
#   openroad -exit -no_init scripts/bump_sources.tcl
# one bump a strap every 43.2 um along each M9 strap, centred on the strap's length, each bump
# a 16 um pad given as three feed points 6 um apart
set pitch 43.2
set spread 6.0

read_db $::env(BUMP_DATABASE)
set output [open $::env(BUMP_OUTPUT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach rail {VDD VSS} {
  set points {}
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x bottom top
    set rows [expr {int(floor(($top - $bottom - 2 * $spread) / $pitch)) + 1}]
    set first [expr {($bottom + $top - ($rows - 1) * $pitch) / 2.0}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$first + $row * $pitch}]
      foreach offset [list -$spread 0 $spread] {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  if {![llength $points]} {
    puts "bump_sources: FAIL, no M9 strap on $rail"
    exit 1
  }
  puts $output "sources.$rail = \[\n  [join $points ",\n  "],\n\]"
}
close $output
