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

# write_timing_model counts a clock port's driving cell into every arc and a data input's
# into its setup and hold constraints, so a constraint file that still drives a port with
# abstract_view set stops the view here
set constraints_file $::env(MODEL_WORK)/[file rootname [file tail $::env(MODEL_LIBERTY_OUT)]].sdc
write_sdc -no_timestamp $constraints_file
set stream [open $constraints_file]
foreach line [split [read $stream] "\n"] {
  if {[string match set_driving_cell* $line]} {
    error "$::env(MODEL_SDC) drives a port with abstract_view set ($line);\
      guard its set_driving_cell with abstract_view as constraints/compositor_tile.sdc does"
  }
}
close $stream

read_spef $::env(MODEL_SPEF)

# view
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(MODEL_NAME)_$corner $::env(MODEL_LIBERTY_OUT)
