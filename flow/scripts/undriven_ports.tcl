# write_timing_model counts a clock port's driving cell into every arc and a data input's into
# its setup and hold constraints, so constraints that still drive a port with abstract_view set
# stop the view
proc check_undriven_ports {constraints written} {
  write_sdc -no_timestamp $written
  set stream [open $written]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if {[string match set_driving_cell* $line]} {
      error "$constraints drives a port with abstract_view set ($line);\
        guard its set_driving_cell with abstract_view as constraints/compositor_tile.sdc does"
    }
  }
}
