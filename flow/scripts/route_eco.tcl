# ECO on the routed top, timed on parasitics extracted from its own routes (make top-do-route-eco).
# It runs in three sessions of its own, started from this one: the repair, the detailed route and
# the check. The timer, two corners' parasitics and the resizer took the single session past the
# machine's memory once the router started (runs/top_eco_2.rst), so the router now runs alone.
# Margins: ROUTE_ECO_SLEW_MARGIN in percent (default 30), ROUTE_ECO_SETUP_MARGIN and
# ROUTE_ECO_HOLD_MARGIN in ps (default 10 each). ROUTE_ECO_SOURCE names the routed database
# (default 5_2_route_drt.odb), ROUTE_ECO_END_ITERATION the router's last iteration (default 20).

source $::env(SCRIPTS_DIR)/load.tcl

proc margin {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}
set source_name [margin ROUTE_ECO_SOURCE 5_2_route_drt.odb]
set figures_file $::env(OBJECTS_DIR)/route_eco_figures.tcl
set repaired_db 5_2_route_eco_grt.odb
set routed_db 5_2_route_eco_drt.odb

proc save_figures {args} {
  set channel [open $::figures_file a]
  foreach name $args {
    puts $channel [list set ::$name [uplevel 1 [list set $name]]]
  }
  close $channel
}

proc timing_setup {} {
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# each corner reads the spef for itself, since one read without -corner left the fast
# corner's hold 6 ps off sign-off
proc extract_corners {database} {
  set ::env(ROUTE_ECO_SPEF_SOURCE) $database
  set ::env(ROUTE_ECO_SPEF) $::env(OBJECTS_DIR)/5_route_eco.spef
  log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] route_eco_spef.tcl] >@ stdout 2>@ stderr
  foreach scene [get_scenes] {
    log_cmd read_spef -corner $scene $::env(ROUTE_ECO_SPEF)
  }
  file delete $::env(ROUTE_ECO_SPEF)
}

proc timing_figures {} {
  set figures {}
  foreach scene [get_scenes] {
    set violators 0
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      if {[get_property $path slack] < 0} {
        incr violators
      }
    }
    dict set figures $scene [list \
      [sta::worst_slack -min -scene $scene] \
      [sta::total_negative_slack -min -scene $scene] \
      $violators \
      [sta::worst_slack -max -scene $scene] \
      [sta::total_negative_slack -max -scene $scene]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  return $figures
}

proc route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return unknown
  }
  return [$category getMarkerCount]
}

# The timer's threaded arrival search crashed (signal 11 in enqueueRefPinInputDelays) on the first
# timing of the routed top of 93dfc1e with its parasitics, at 11 threads in two runs of three, and
# passed at one, so the sessions that time run the timer on one thread; the router keeps them all.
proc repair_session {} {
  global source_name repaired_db
  set_thread_count 1
  if {![file exists $::env(RESULTS_DIR)/$source_name]} {
    error "route_eco: no routed database $::env(RESULTS_DIR)/$source_name"
  }
  load_design $source_name 5_1_grt.sdc
  set block [ord::get_db_block]

  # fillers come after this stage, and would leave the new cells no room
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fillers
    }
  }
  if {$fillers} {
    puts "route_eco: removing $fillers filler cells of $source_name"
    remove_fillers
  }

  timing_setup
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # timing as routed
  extract_corners $::env(RESULTS_DIR)/$source_name
  set before [timing_figures]
  set markers_before [route_markers]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # slew, setup and hold repair
  set slew_margin [margin ROUTE_ECO_SLEW_MARGIN 30]
  set setup_margin [margin ROUTE_ECO_SETUP_MARGIN 10]
  set hold_margin [margin ROUTE_ECO_HOLD_MARGIN 10]
  set repair_started [clock seconds]
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  log_cmd global_route -start_incremental
  log_cmd repair_design -slew_margin $slew_margin -verbose
  log_cmd repair_timing -setup -setup_margin $setup_margin -verbose

  # The platform bars every *xp* master, the delay cells among them, and they are freed for the
  # hold repair only. Freed before the slew repair, they became its wire buffers (1,616
  # HB1xp67), which took 200 to 320 ps each on the routed long wires (runs/top_eco_3.rst).
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  log_cmd repair_timing -hold -hold_margin $hold_margin -verbose

  # the repair can stop short on a few endpoints (RSZ-0064). Each takes a delay cell of its
  # own, grown while setup allows. insert_buffer crashes without -buffer_name and -net_name.
  set delay_cells [lsort -unique [lmap cell [get_lib_cells HB*xp67_ASAP7_75t_R] {get_name $cell}]]
  set mended 0
  set left 0
  # the paths are read before the first edit, which frees them
  set short_pins [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin \
                               -group_path_count 100000 -endpoint_path_count 1] {
    get_property $path endpoint
  }]
  foreach pin $short_pins {
    if {[get_property $pin is_port]} {
      incr left
      continue
    }
    set setup_floor [expr {min(0.0, [get_property $pin slack_max])}]
    set buffer ""
    set fitted ""
    foreach cell $delay_cells {
      if {$buffer eq ""} {
        set name route_eco_hold_[expr {$mended + 1}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
                      -buffer_name $name -net_name ${name}_net]
      } else {
        replace_cell $buffer $cell
      }
      if {[get_property $pin slack_max] < $setup_floor} {
        break
      }
      set fitted $cell
      if {[get_property $pin slack_min] >= $hold_margin} {
        break
      }
    }
    if {$fitted eq ""} {
      remove_buffers $buffer
      incr left
    } else {
      replace_cell $buffer $fitted
      incr mended
    }
  }
  global_connect
  set repair_minutes [expr {([clock seconds] - $repair_started) / 60.0}]
  set repaired [timing_figures]

  set changed {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      dict set changed $name $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  set changed_count [dict size $changed]

  # legalize the new and resized cells around the others, held in place
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {$changed_count} {
    log_cmd detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The changed nets get new guides and the others keep the route stage's, so that the router
  # lays nearly the same routes and the repair's timing holds. Every signal wire then goes: a
  # route among the old wires met as many violations in its first iteration as a route from
  # scratch and stopped on DRT-1231 at a pin that the repair had not touched (runs/top_eco_2.rst).
  set rerouted 0
  if {$changed_count} {
    log_cmd global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/5_route_eco_congestion.rpt
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  log_cmd write_db $::env(RESULTS_DIR)/$repaired_db
  save_figures before markers_before repaired repair_minutes added mended left changed_count \
    rerouted slew_margin setup_margin hold_margin
}

proc route_session {} {
  global repaired_db routed_db
  if {!$::changed_count} {
    file copy -force $::env(RESULTS_DIR)/$repaired_db $::env(RESULTS_DIR)/$routed_db
    set route_minutes 0.0
    set markers_after $::markers_before
    save_figures route_minutes markers_after
    return
  }
  load_design $repaired_db 5_1_grt.sdc
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # the route stage's six iterations can leave a few violations (six on the top of commit
  # 93dfc1e, unchanged over its last two), which end this stage, and at that count an
  # iteration takes seconds
  lappend route_args -droute_end_iter [margin ROUTE_ECO_END_ITERATION 20]
  lappend route_args -verbose 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  } else {
    lappend route_args -drc_report_iter_step 5
  }
  set route_args [concat [list \
    -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

  # as the route stage: the route, then antenna repair and a route again while it finds any
  set route_started [clock seconds]
  log_cmd detailed_route {*}$route_args
  if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 1
    if {[repair_antennas]} {
      log_cmd detailed_route {*}$route_args
    }
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      log_cmd detailed_route {*}$route_args
      incr antenna_rounds
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_route_eco_antennas.log
  set route_minutes [expr {([clock seconds] - $route_started) / 60.0}]
  set markers_after [drt::detailed_route_num_drvs]
  log_cmd write_db $::env(RESULTS_DIR)/$routed_db
  save_figures route_minutes markers_after
}

proc check_session {} {
  global routed_db
  set_thread_count 1
  load_design $routed_db 5_1_grt.sdc
  timing_setup
  extract_corners $::env(RESULTS_DIR)/$routed_db
  set after [timing_figures]
  set routed [design_is_routed -verbose]

  set report [open $::env(REPORTS_DIR)/5_route_eco.rpt w]
  puts $report "ECO of $::env(DESIGN_NAME) from $::source_name: slew margin $::slew_margin%, setup margin $::setup_margin ps, hold margin $::hold_margin ps"
  puts $report "parasitics from OpenRCX, read for each of [get_scenes]"
  puts $report ""
  puts $report "repaired: as the repair left it, before legalizing and routing, its new and changed nets without wire parasitics"
  puts $report ""
  puts $report [format "%-32s %12s %12s %12s" figure before repaired after]
  foreach scene [get_scenes] {
    foreach label {"hold worst slack (ps)" "hold TNS (ps)" "hold violating endpoints" "setup worst slack (ps)" "setup TNS (ps)"} \
            form {%.1f %.1f %d %.1f %.1f} first [dict get $::before $scene] middle [dict get $::repaired $scene] \
            last [dict get $after $scene] {
      puts $report [format "%-32s %12s %12s %12s" "$scene $label" \
        [format $form $first] [format $form $middle] [format $form $last]]
    }
  }
  puts $report [format "%-32s %12s %12s %12s" "pins over the slew limit" [dict get $::before slew] \
    [dict get $::repaired slew] [dict get $after slew]]
  puts $report [format "%-32s %12s %12s %12s" "route violations" $::markers_before "" $::markers_after]
  puts $report ""
  puts $report "buffers added: $::added, of which delay cells on endpoints the repair left: $::mended"
  puts $report "cells resized: [expr {$::changed_count - $::added}]"
  puts $report "endpoints left under the margin, setup or a port in the way: $::left"
  puts $report "nets rerouted: $::rerouted"
  puts $report "repair: [format %.1f $::repair_minutes] min"
  puts $report "detailed route and antenna repair: [format %.1f $::route_minutes] min"
  puts $report "unrouted nets: [expr {$routed ? "none" : "some, see the log"}]"
  close $report
  foreach scene [get_scenes] {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $scene -format full_clock_expanded \
        -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/5_route_eco.rpt
    }
  }
  puts [exec cat $::env(REPORTS_DIR)/5_route_eco.rpt]

  if {$::markers_after ne "0"} {
    error "route_eco: the route ends with $::markers_after violations"
  }
  if {!$routed} {
    error "route_eco: the design has unrouted nets"
  }
  # a corner that failed setup before the ECO fails here only when it loses more than 1 ps
  foreach scene [get_scenes] {
    set first [lindex [dict get $::before $scene] 3]
    set last [lindex [dict get $after $scene] 3]
    if {$last < 0 && ($first >= 0 || $last < $first - 1.0)} {
      error "route_eco: setup at $scene fell from $first to $last ps"
    }
  }
  orfs_write_sdc $::env(RESULTS_DIR)/5_2_route.sdc
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}

# the sessions
if {![info exists ::env(ROUTE_ECO_SESSION)]} {
  if {[ord::get_db_block] ne "NULL"} {
    error "route_eco: runs on its own, not as a hook"
  }
  set started [clock seconds]
  file delete $figures_file $::env(RESULTS_DIR)/$repaired_db $::env(RESULTS_DIR)/$routed_db
  foreach session {repair route check} {
    set ::env(ROUTE_ECO_SESSION) $session
    log_cmd exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [info script] >@ stdout 2>@ stderr
  }
  unset ::env(ROUTE_ECO_SESSION)
  file delete $::env(RESULTS_DIR)/$repaired_db $::env(RESULTS_DIR)/$routed_db
  puts "route_eco: [format %.1f [expr {([clock seconds] - $started) / 60.0}]] min"
} else {
  if {$::env(ROUTE_ECO_SESSION) ne "repair"} {
    source $figures_file
  }
  ${::env(ROUTE_ECO_SESSION)}_session
}
