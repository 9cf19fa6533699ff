# usage: CHECK_DATABASE=3_place.odb CHECK_SDC=compositor_tile_func.sdc [CHECK_SPEF=6_final.spef] \
#   FLOW_HOME=/opt/orfs/flow openroad -exit -no_init stage_table.tcl
set spread_limit 0.20

foreach name {CHECK_DATABASE CHECK_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "stage_table: FAIL, $name names no file"
    exit 1
  }
}
set database $::env(CHECK_DATABASE)
read_db $database
if {[[ord::get_db_block] getName] ne "compositor_tile"} {
  puts "stage_table: FAIL, $database holds [[ord::get_db_block] getName], not compositor_tile"
  exit 1
}

# slow corner
set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*]
set libraries [lsearch -all -inline -not -regexp $libraries {_SRAM_|FAKE}]
if {[llength $libraries] != 15} {
  puts "stage_table: FAIL, [llength $libraries] slow-corner libraries found, 15 wanted"
  exit 1
}
foreach library [lsort $libraries] {
  read_liberty $library
}

# the flow's stage number tells whether the clock tree is built
set ::clock_tree_built [expr {[regexp {^([0-9])_} [file tail $database] -> step] && $step >= 4}]
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set period [get_property [get_clocks core_clk] period]

# stage of a register, from its name
# the netlist names some registers after the signal that they drive, so
# blended holds sorted[0] and g_over[1].upper holds sorted[1]
proc named_stage {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit

  # tile_delay lines by prefix, stage of the first copy and width
  foreach {prefix first width} {
    u_composite_depth 1 16
    u_composite_colour 1 40
    u_nearest_delay 7 16
    g_over\[2\].g_upper_delay.u_upper_delay 7 40
  } {
    if {$name eq "$prefix/stage_q"} {
      return [expr {$first + $bit / $width}]
    }
  }
  if {[regexp {^g_slot\[[0-9]\]\.u_layer/u_opacity_delay/stage_q$} $name]} {
    return [expr {1 + $bit / 8}]
  }
  if {[regexp {^g_slot\[[0-9]\]\.u_layer/g_depth_delay\.u_depth_delay/stage_q$} $name]} {
    return [expr {3 + $bit / 17}]
  }

  # the first over step takes T7, T8 and the carry chain of T9, the second
  # the rest of T9 to T11, cut between rows of their multiplies. A cut's
  # stage is read from its step and row; the carry vector of the cut after
  # row r is element r + 1 of a flattened 11 x 72 bit array.
  set cut_stages {1,5 7 2,2 9 2,9 10}
  set row ""
  if {![regexp {^g_over\[([0-9])\]\.u_over/g_row\[([0-9])\]\.g_cut\.(partial_q|carry_q|lower_q|upper_q)$} $name -> step row]} {
    if {[regexp {^g_over\[([0-9])\]\.u_over/carry$} $name -> step]} {
      set row [expr {9 - $bit / 72}]
    }
  }
  if {$row ne ""} {
    if {[dict exists $cut_stages $step,$row]} {
      return [dict get $cut_stages $step,$row]
    }
    return ""
  }
  # the cut after the last row of the second step is named after the fold's terms
  if {[regexp {^g_over\[2\]\.u_over/g_fold\[[0-9]\]\.(partial|carry)_(high|low)$} $name]} {
    return 10
  }
  if {[regexp {^g_over\[1\]\.u_over/g_fold_cut\.(folded_q|folded_carry_q)$} $name]} {
    return 8
  }
  if {$name eq "g_over\[2\].u_over/result"} {
    return 11
  }

  # valid and write enable lines
  if {$name in {valid_q write_q}} {
    return $bit
  }

  set layer {^g_slot\[[0-9]\]\.u_layer/}
  foreach {pattern stage} [list \
    {^(first_pass_q|comp_q|u_feed_gate/u_cell)$} 0 \
    {^g_slot\[[0-9]\]\.(lane_q|slot_en_q|x0_q|dx_q|y0_q|dy_q|z0_q|dz_q|base_q|alpha_q|test_q|texel_q)$} 0 \
    "${layer}(step_q|step_extended|z0_q|enable_q|test_q)\$" 1 \
    "${layer}g_footprint_stage\\.(window_q|offset_q|weight_x_window|weight_y_window)\$" 1 \
    "${layer}(footprint_q|weight_x_q|weight_y_q|depth_q|tested_q)\$" 2 \
    "${layer}u_opacity_delay/delayed\$" 3 \
    "${layer}opacity\$" 4 \
    "${layer}(row_q|weight_y_row)\$" 3 \
    "${layer}filtered_q\$" 4 \
    "${layer}(product|g_depth_delay\\.u_depth_delay/delayed)\$" 5 \
    {^u_composite_(depth|colour)/delayed$} 5 \
    {^(sorted|sorted_nearest|blended|g_over\[1\]\.upper)$} 6 \
    {^g_over\[2\]\.(g_upper_delay\.u_upper_delay/delayed|upper)$} 8 \
    {^u_nearest_delay/delayed$} 11 \
  ] {
    if {[regexp $pattern $name]} {
      return $stage
    }
  }
  return ""
}

# synthesis leaves a few registers unnamed. Such a register takes the stage
# after the registers that feed its data pin, if they all lie in one stage.
proc register_stage {endpoint} {
  set name [get_full_name [get_cells -of_objects $endpoint]]
  if {![regexp {(^|/)_[0-9]+_$} $name]} {
    return [named_stage $name]
  }
  set stages {}
  foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set stage [named_stage [get_full_name [get_cells -of_objects $start]]]
    if {$stage eq ""} {
      return ""
    }
    lappend stages $stage
  }
  set stages [lsort -unique $stages]
  if {[llength $stages] == 0} {
    return 0
  }
  if {[llength $stages] > 1} {
    return ""
  }
  puts "note: $name takes stage T[expr {$stages + 1}] from its inputs"
  return [expr {$stages + 1}]
}

# worst path into each stage
# scan inputs are timed as well, but carry no stage's logic
set worst {}
set unmapped {}
set skipping {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set startpoint [get_property $path startpoint]
  if {[get_property $endpoint is_port]} {
    set row "T11 out"
  } elseif {[get_property $endpoint lib_pin_name] eq "SI"} {
    continue
  } elseif {[get_property $startpoint is_port]} {
    set row "T0 in"
  } else {
    set stage [register_stage $endpoint]
    if {$stage eq ""} {
      lappend unmapped [get_full_name $endpoint]
      continue
    }
    set row "T$stage"

    # a register-to-register path spans one stage, which holds the rule to the netlist
    set start_stage [register_stage $startpoint]
    if {$start_stage ne "" && $start_stage != $stage - 1} {
      lappend skipping "[get_full_name $startpoint] (T$start_stage) to [get_full_name $endpoint] (T$stage)"
    }
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $row] || $slack < [lindex [dict get $worst $row] 1]} {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    dict set worst $row [list [get_full_name $endpoint] $slack $arrival [get_full_name $startpoint]]
  }
}

puts "database $database"
puts "constraints $::env(CHECK_SDC), slow corner, parasitics: $parasitics"
puts "clock [expr {$::clock_tree_built ? "propagated" : "ideal"}], period [format %.0f $period] ps"
puts ""
puts [format "%-8s %-62s %8s %8s" stage endpoint slack arrival]
set rows [list "T0 in"]
for {set stage 1} {$stage <= 11} {incr stage} {
  lappend rows "T$stage"
}
lappend rows "T11 out"
set missing {}
foreach row $rows {
  if {![dict exists $worst $row]} {
    lappend missing $row
    puts [format "%-8s %-62s" $row "no path"]
    continue
  }
  lassign [dict get $worst $row] endpoint slack arrival
  puts [format "%-8s %-62s %8.1f %8.1f" $row $endpoint $slack $arrival]
}
foreach row [dict keys $worst] {
  if {$row ni $rows} {
    lappend missing $row
    puts "stage_table: $row is no stage of the tile"
  }
}

# spread of the register-to-register stages
# the port rows are held to the budgets in the constraints instead
set stages {}
foreach row [lrange $rows 1 11] {
  if {[dict exists $worst $row]} {
    lappend stages [list $row [lindex [dict get $worst $row] 1]]
  }
}
set stages [lsort -real -index 1 $stages]
set spread 0.0
if {[llength $stages]} {
  lassign [lindex $stages 0] slowest low
  lassign [lindex $stages end] fastest high
  set spread [expr {$high - $low}]
  puts ""
  puts [format "spread %.1f ps between %s (slowest) and %s (fastest), limit %.1f ps" \
    $spread $slowest $fastest [expr {$spread_limit * $period}]]
}

set failures {}
if {[llength $unmapped]} {
  lappend failures "[llength $unmapped] endpoints map to no stage: [lrange $unmapped 0 4]"
}
if {[llength $skipping]} {
  lappend failures "[llength $skipping] paths do not span one stage: [lrange $skipping 0 2]"
}
if {[llength $missing]} {
  lappend failures "rows without a path or outside the pipeline: $missing"
}
if {$spread >= $spread_limit * $period} {
  lappend failures "the spread is 20% of the period or more"
}

# the table as a document, written whatever the verdict
if {[info exists ::env(CHECK_TABLE)]} {
  set command "CHECK_DATABASE=$database CHECK_SDC=$::env(CHECK_SDC)"
  if {[info exists ::env(CHECK_SPEF)]} {
    append command " CHECK_SPEF=$::env(CHECK_SPEF)"
  }
  append command " openroad -exit -no_init scripts/stage_table.tcl"
  set title "Tile pipeline stages at the slow corner"
  set document [open $::env(CHECK_TABLE) w]
  puts $document "$title\n[string repeat = [string length $title]]\n"
  set commit [exec git rev-parse --short HEAD]
  if {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " with uncommitted changes"
  }
  puts $document ".. generated by scripts/stage_table.tcl (make stage-table) at commit $commit; do not edit\n"
  set clocking [expr {$::clock_tree_built ? "propagated" : "ideal"}]
  puts $document "Each row is the worst path that ends in a stage's registers at the slow corner."
  puts $document "Parasitics: $parasitics. Clock: $clocking, period [format %.0f $period] ps."
  puts $document "The port rows are held to the budgets in the constraints."
  puts $document "The spread is taken over T1 to T11 and is limited to 20% of the period, [format %.1f [expr {$spread_limit * $period}]] ps.\n"
  puts $document "Command: ``$command``\n"
  puts $document ".. list-table::\n   :header-rows: 1\n"
  puts $document "   * - stage\n     - start\n     - end\n     - slack (ps)"
  foreach row $rows {
    if {[dict exists $worst $row]} {
      lassign [dict get $worst $row] endpoint slack arrival startpoint
      puts $document "   * - $row\n     - ``$startpoint``\n     - ``$endpoint``\n     - [format %.1f $slack]"
    } else {
      puts $document "   * - $row\n     - no path\n     -\n     -"
    }
  }
  puts $document ""
  if {[llength $stages]} {
    puts $document [format "Spread: %.1f ps between %s (slowest) and %s (fastest), against %.1f ps." \
      $spread $slowest $fastest [expr {$spread_limit * $period}]]
  }
  if {[llength $failures]} {
    puts $document "\nThe check fails:\n"
    foreach failure $failures {
      puts $document "- $failure"
    }
  } else {
    puts $document "\nThe check passes."
  }
  close $document
}

foreach failure $failures {
  puts "stage_table: FAIL, $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "stage_table: pass"
