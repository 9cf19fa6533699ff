lassign $argv log_dir report_dir
set faults {}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# logs of every step through placement
set steps {1_2_yosys 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
  3_3_place_gp 3_4_place_resized 3_5_place_dp}
foreach step $steps {
  set path [file join $log_dir $step.log]
  if {![file exists $path]} {
    lappend faults "missing log $path"
    continue
  }
  foreach line [split [read_file $path] \n] {
    if {[regexp {\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found} $line]} {
      lappend faults "$step: constraint matches nothing: $line"
    }
  }
}

# sections of the placement checks
set path [file join $report_dir 3_checks.rpt]
if {![file exists $path]} {
  lappend faults "missing report $path"
  set text ""
} else {
  set text [read_file $path]
}
foreach section {check_setup macros supplies} {
  if {![regexp "== $section\[^\n\]*\n(.*)== end $section" $text -> body]} {
    lappend faults "report has no $section section"
    continue
  }
  set sections($section) $body
}

# unconstrained endpoints and other setup warnings
if {[info exists sections(check_setup)]} {
  foreach line [split $sections(check_setup) \n] {
    if {[string match -nocase *warning* $line] || [string match -nocase *unconstrained* $line]} {
      lappend faults "check_setup: $line"
    }
  }
}

# illegal macros
if {[info exists sections(macros)]} {
  foreach line [split $sections(macros) \n] {
    if {[string match "illegal macro*" $line]} {
      lappend faults $line
    }
  }
}

# unconnected supplies
if {[info exists sections(supplies)]} {
  set body $sections(supplies)
  if {![regexp {unconnected supply pins: ([0-9]+)} $body -> count]} {
    lappend faults "supplies: no count of unconnected pins"
  } elseif {$count > 0} {
    lappend faults "supplies: $count unconnected supply pins"
  }
  foreach net {VDD VSS} {
    if {![regexp "grid $net: connected" $body]} {
      lappend faults "supplies: $net grid not shown connected"
    }
  }
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "check_flow: [llength $faults] faults"
  exit 1
}
puts "check_flow: pass"
