# Repair after global routing on the global routes' own parasitics (POST_GLOBAL_ROUTE_TCL, with
# SKIP_INCREMENTAL_REPAIR = 1).
# The tree step estimates the clock's wires from placement, and on global routes the top's
# register clocks arrive 30 to 56 ps later on average and up to 200 ps later on some branches,
# so hold fails at about 2,500 endpoints here. The flow's own repair at this stage estimates
# each net that it changes by an incremental global route, one or two hold buffers a step: on
# the top it took hold from -51.9 to -30.0 ps in 80 minutes and was stopped. Here the global
# routes' parasitics are written as SPEF and read back over the placement estimate, so that the
# repair times every net it has not changed on its global route and estimates only the nets it
# makes or changes from placement; those are routed again incrementally afterwards.
# On the fifth tree's placement, one round took hold at the fast corner from -46.1 ps (TNS
# -12.1 ns) to -0.9 ps (TNS -0.9 ps) on global routes, in 11.5 minutes.

proc grt_repair_figures {label} {
  set line [format "%-36s" $label]
  foreach scene [get_scenes] {
    append line [format "  %s setup %8.1f hold %8.1f hold TNS %10.1f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene] \
      [sta::total_negative_slack -min -scene $scene]]
  }
  puts "grt_repair: $line"
  return $line
}

# one round: the global routes' parasitics written as SPEF and read back over the placement
# estimate, the repair, legalization and an incremental route of what changed
proc grt_repair_round {round} {
  # estimate_parasitics writes one file a corner, named <root>_<corner>.spef
  set spef_root $::env(OBJECTS_DIR)/5_1_grt_repair
  log_cmd estimate_parasitics -global_routing -spef_file $spef_root.spef
  log_cmd estimate_parasitics -placement
  foreach scene [get_scenes] {
    set spef ${spef_root}_$scene.spef
    if {![file exists $spef]} {
      error "grt_repair: estimate_parasitics wrote no $spef"
    }
    log_cmd read_spef -corner $scene $spef
  }
  set lines [list [grt_repair_figures "round $round: global routes read back"]]

  log_cmd global_route -start_incremental
  repair_design_helper
  repair_timing_helper
  lappend lines [grt_repair_figures "round $round: repaired"]
  log_cmd detailed_placement
  check_placement -verbose
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
  foreach scene [get_scenes] {
    file delete ${spef_root}_$scene.spef
  }
  log_cmd estimate_parasitics -global_routing
  lappend lines [grt_repair_figures "round $round: rerouted"]
  return $lines
}

# The repair estimates the nets that it makes or changes from placement, and on the fifth tree's
# placement setup then read +1.2 ps where the rerouted nets gave -35.9 ps (hold -2.4 and -0.9 ps).
# A second round sees those nets on their global routes. On the top built from a clean checkout it
# gained nothing (setup -17.1 ps after the first round, -21.2 after the second, hold -7.6 ps after
# both), since setup on the read-back parasitics reads 6 to 11 ps better than on the same global
# routes estimated directly, for a reason not found.
proc grt_repair {} {
  set started [clock seconds]
  set rounds 2
  if {[env_var_exists_and_non_empty GRT_REPAIR_ROUNDS]} {
    set rounds $::env(GRT_REPAIR_ROUNDS)
  }
  set lines [list [grt_repair_figures "global routes"]]

  # the platform bars every *xp* master, the delay cells among them
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

  for {set round 1} {$round <= $rounds} {incr round} {
    lappend lines {*}[grt_repair_round $round]
    set met 1
    foreach scene [get_scenes] {
      if {[sta::worst_slack -max -scene $scene] < 0 || [sta::worst_slack -min -scene $scene] < 0} {
        set met 0
      }
    }
    if {$met} {
      break
    }
  }

  # the flow wrote its guides before this hook
  write_guides $::env(RESULTS_DIR)/route.guide

  set report [open $::env(REPORTS_DIR)/5_1_grt_repair.rpt w]
  puts $report "repair on global-route parasitics, [format %.1f [expr {([clock seconds] - $started) / 60.0}]] min"
  puts $report "worst slack and hold TNS in ps"
  puts $report [join $lines \n]
  close $report
  foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
      -fields {slew capacitance fanout} >> $::env(REPORTS_DIR)/5_1_grt_repair.rpt
  }
}

grt_repair
