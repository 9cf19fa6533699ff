# one corner a session: with several loaded, every view gets the slow corner's clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(MODEL_CORNER)
define_corners $corner
foreach library $::env(MODEL_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $::env(MODEL_DATABASE)

# functional constraints, every port undriven
set ::clock_tree_built 1
set abstract_view 1
read_sdc $::env(MODEL_SDC)

source [file join [file dirname [info script]] undriven_ports.tcl]
check_undriven_ports $::env(MODEL_SDC) \
  $::env(MODEL_WORK)/[file rootname [file tail $::env(MODEL_LIBERTY_OUT)]].sdc

read_spef $::env(MODEL_SPEF)

# view
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(MODEL_NAME)_$corner $::env(MODEL_LIBERTY_OUT)
