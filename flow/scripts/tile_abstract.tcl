# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# the flow's constraints (functional periods, scan_en free so that its pin has checks), ports undriven
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
set abstract_view 1
read_sdc $::env(ABSTRACT_SDC_FILE)
source [file join [file dirname [info script]] undriven_ports.tcl]
check_undriven_ports $::env(ABSTRACT_SDC_FILE) $::env(OBJECTS_DIR)/abstract_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# views
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
