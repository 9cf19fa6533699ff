set report_file $::env(REPORTS_DIR)/3_checks.rpt
set report [open $report_file w]

# constraints
puts $report "== check_setup"
close $report
check_setup -verbose >> $report_file
set report [open $report_file a]
puts $report "== end check_setup"

# macros
# each block lies inside the core, on the manufacturing grid, and overlaps no other block
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts $report "== macros [llength $macros]"
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {![$inst isPlaced]} {
    lappend faults unplaced
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    puts $report "illegal macro [$inst getName]: [join $faults {, }]"
  }
}
puts $report "== end macros"

# supplies
# every supply pin is on a net of its kind, and each supply net passes the grid check
puts $report "== supplies"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts $report "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
puts $report "unconnected supply pins: $unconnected"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts $report "grid [$net getName]: failed: $message"
  } else {
    puts $report "grid [$net getName]: connected"
  }
}
puts $report "== end supplies"
close $report
