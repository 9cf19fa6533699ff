# ECO on the routed database, timed on parasitics extracted from its routes: slew repair at a
# margin, setup repair, hold repair, a delay cell of its own for each endpoint that the hold repair
# leaves, legalization of the changed cells around the others held in place, a reroute of their
# nets, a second extraction, and an error on route violations, unrouted nets or a loss of setup.
# make signoff runs it on the top as its own stage (make top-do-route-keep top-do-route-eco),
# standalone through the flow's run target on the detailed router's copy 5_2_route_drt.odb
# (ROUTE_ECO_SOURCE names another); it also serves as POST_DETAIL_ROUTE_TCL.
# Margins in ps: ROUTE_ECO_SLEW_MARGIN (percent, default 30), ROUTE_ECO_SETUP_MARGIN and
# ROUTE_ECO_HOLD_MARGIN (default 10 each).
# Why a slew margin: on the routed top of commit e064fad, sign-off found 1,267 pins over the
# 320 ps slew limit at SS, nearly all at window trunk drivers of the feed nets that run along the
# tile column's edge to the tiles' pins (up to 232 um). repair_design on sign-off's parasitics
# took them to 816 in one pass and fixed none in a second, although it found 784; at a 30%
# margin one pass left 25. With setup and hold repair after it, the repair steps read +4.0 ps
# setup and +1.9 ps hold on that database before legalization and rerouting (runs/top_eco_1.rst).
# Nets that the repair makes or changes are timed without wire parasitics (EST-0027).
# The hold-only version's one trial, on the routed tile at a 12 ps margin, added 267 buffers and
# rerouted them with 0 violations (47 minutes at three threads), but setup at the slow corner fell
# from +32.0 to -42.7 ps, since legalizing the new cells around their held neighbours moved them
# up to 14 um, and it stopped on that error.

set started [clock seconds]

# source database
# as the flow's hook the routed design is loaded already, and a run of its own reads the router's copy
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set source_name 5_2_route_drt.odb
  if {[env_var_exists_and_non_empty ROUTE_ECO_SOURCE]} {
    set source_name $::env(ROUTE_ECO_SOURCE)
  }
  if {![file exists $::env(RESULTS_DIR)/$source_name]} {
    error "route_eco: no routed database $::env(RESULTS_DIR)/$source_name"
  }
  load_design $source_name 5_1_grt.sdc
} else {
  set source_name 5_2_route_drt.odb
  log_cmd write_db $::env(RESULTS_DIR)/$source_name
}

foreach name {FLOW_SDC_FILE RCX_RULES} {
  if {![env_var_exists_and_non_empty $name]} {
    error "route_eco: $name is not set"
  }
}
proc margin {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}
set slew_margin [margin ROUTE_ECO_SLEW_MARGIN 30]
set setup_margin [margin ROUTE_ECO_SETUP_MARGIN 10]
set margin [margin ROUTE_ECO_HOLD_MARGIN 10]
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

set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# the platform bars every *xp* master, the delay cells among them
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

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

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# timing as routed
extract_corners $::env(RESULTS_DIR)/$source_name
set before [timing_figures]
set markers_before [route_markers]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# the global route's layer settings, for the incremental route of the changed nets
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# slew, setup and hold repair
set repair_started [clock seconds]
log_cmd global_route -start_incremental
log_cmd repair_design -slew_margin $slew_margin -verbose
log_cmd repair_timing -setup -setup_margin $setup_margin -verbose
log_cmd repair_timing -hold -hold_margin $margin -verbose

# the repair can stop short on a few endpoints (RSZ-0064). Each takes a delay cell of its
# own, grown while setup allows. insert_buffer crashes without -buffer_name and -net_name.
set delay_cells [lsort -unique [lmap cell [get_lib_cells HB*xp67_ASAP7_75t_R] {get_name $cell}]]
set mended 0
set left 0
# the paths are read before the first edit, which frees them
set short_pins [lmap path [find_timing_paths -path_delay min -slack_max $margin \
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
    if {[get_property $pin slack_min] >= $margin} {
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

# legalize the new and resized cells around the others, held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {[dict size $changed]} {
  log_cmd detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute the nets of the changed cells
set rerouted {}
foreach inst [dict values $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      unroute $net
      dict set rerouted [$net getName] 1
    }
  }
}
log_cmd global_route -end_incremental -allow_congestion

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_args -drc_report_iter_step 5
}
set route_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

# the router can stop with DRT-1231 on a pin without an access point, on a net the repair
# did not touch. That net's wires go too, and the route starts again.
set route_started [clock seconds]
set route_runs 0
if {[dict size $changed]} {
  while 1 {
    incr route_runs
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set stuck {}
    foreach {line text} [regexp -all -inline -line {\[ERROR DRT-1231\](.*)$} $route_log] {
      foreach word [regexp -all -inline {[^\s,;:()]+} $text] {
        set word [string trimright $word .]
        set iterm [$block findITerm $word]
        set bterm [$block findBTerm [regsub {^PIN/} $word {}]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend stuck [$iterm getNet]
        } elseif {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
          lappend stuck [$bterm getNet]
        } elseif {[$block findNet $word] ne "NULL"} {
          lappend stuck [$block findNet $word]
        }
      }
    }
    if {$message ne "DRT-1231" || ![llength $stuck] || $route_runs >= 4} {
      error $message
    }
    foreach net [lsort -unique $stuck] {
      puts "route_eco: rerouting [$net getName] after DRT-1231"
      unroute $net
      dict set rerouted [$net getName] 1
    }
  }
}
set route_minutes [expr {([clock seconds] - $route_started) / 60.0}]
set markers_after [expr {$route_runs ? [drt::detailed_route_num_drvs] : [route_markers]}]

# timing as rerouted
if {[dict size $changed]} {
  set rerouted_db $::env(OBJECTS_DIR)/5_route_eco.odb
  log_cmd write_db $rerouted_db
  extract_corners $rerouted_db
}
set after [timing_figures]
set routed [design_is_routed -verbose]

set report [open $::env(REPORTS_DIR)/5_route_eco.rpt w]
puts $report "ECO of $::env(DESIGN_NAME) from $source_name: slew margin $slew_margin%, setup margin $setup_margin ps, hold margin $margin ps"
puts $report "parasitics from OpenRCX, read for each of [get_scenes]"
puts $report ""
puts $report "repaired: as the repair left it, before legalizing and routing, its new and changed nets without wire parasitics"
puts $report ""
puts $report [format "%-32s %12s %12s %12s" figure before repaired after]
foreach scene [get_scenes] {
  foreach label {"hold worst slack (ps)" "hold TNS (ps)" "hold violating endpoints" "setup worst slack (ps)" "setup TNS (ps)"} \
          form {%.1f %.1f %d %.1f %.1f} first [dict get $before $scene] middle [dict get $repaired $scene] \
          last [dict get $after $scene] {
    puts $report [format "%-32s %12s %12s %12s" "$scene $label" \
      [format $form $first] [format $form $middle] [format $form $last]]
  }
}
puts $report [format "%-32s %12s %12s %12s" "pins over the slew limit" [dict get $before slew] \
  [dict get $repaired slew] [dict get $after slew]]
puts $report [format "%-32s %12s %12s %12s" "route violations" $markers_before "" $markers_after]
puts $report ""
puts $report "buffers added: $added, of which delay cells on endpoints the repair left: $mended"
puts $report "cells resized: [expr {[dict size $changed] - $added}]"
puts $report "endpoints left under the margin, setup or a port in the way: $left"
puts $report "nets rerouted: [dict size $rerouted]"
puts $report "repair: [format %.1f $repair_minutes] min"
puts $report "detailed route runs: $route_runs, [format %.1f $route_minutes] min"
puts $report "unrouted nets: [expr {$routed ? "none" : "some, see the log"}]"
puts $report "run time: [format %.1f [expr {([clock seconds] - $started) / 60.0}]] min"
close $report
foreach scene [get_scenes] {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $scene -format full_clock_expanded \
      -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/5_route_eco.rpt
  }
}
puts [exec cat $::env(REPORTS_DIR)/5_route_eco.rpt]

if {$markers_after ne "0"} {
  error "route_eco: the route ends with $markers_after violations"
}
if {!$routed} {
  error "route_eco: the design has unrouted nets"
}
# the reroute alone moves setup by tenths of a ps, so a corner that failed setup before
# fails here only when it loses more than 1 ps
foreach scene [get_scenes] {
  set first [lindex [dict get $before $scene] 3]
  set last [lindex [dict get $after $scene] 3]
  if {$last < 0 && ($first >= 0 || $last < $first - 1.0)} {
    error "route_eco: setup at $scene fell from $first to $last ps"
  }
}

# a failed check above leaves the rerouted copy in the objects folder for a look
file delete $::env(OBJECTS_DIR)/5_route_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_2_route.sdc
if {$standalone} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
