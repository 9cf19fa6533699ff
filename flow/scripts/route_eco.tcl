# Hold repair on the routed database, ahead of fill (PRE_FILLCELL_TCL). The flow's
# repair after global routing inserts one buffer at a time on global-route parasitics,
# too slow at the top's size, so hold is repaired here once on extracted parasitics and
# only the touched nets are routed again. The detailed route also goes on mending what
# the first route left.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics
# extracted in a session of its own (route_extract.tcl); the extraction rules give one
# corner, so every corner reads the same file
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_route.spef
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] route_extract.tcl] >@ stdout 2>@ stderr
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
} else {
  read_spef $::env(ECO_SPEF)
}
report_worst_slack -min -digits 1
report_tns -min -digits 1

# snapshot of the placement
set placed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# repair
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

# legalize the new and resized cells only
# the cells that kept their master and place are locked, so that legalization moves
# none of their routed pins
set changed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
puts "route_eco: [llength $changed] cells new or resized"

# reroute every signal net of a changed cell
set nets [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: [dict size $nets] nets to route again"
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
