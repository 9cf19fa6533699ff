# the flow and the abstract views read this file alone (functional periods, scan_en free), so
# that shift paths get hold repair and the views carry scan_en's checks; sign-off reads it
# through the func and shift files, which set the mode first
if {![info exists constraint_mode]} {
  set constraint_mode flow
}

# core_clk
if {$constraint_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 943
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# the shift mode and the flow leave scan_en free: it is timed as an input (scan below), so
# that the scan flops' SE pins and the clock gates' test enables get their checks
if {$constraint_mode eq "func"} {
  # scan_en is held low in the functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# port environment
set_load 4 [all_outputs]
set_max_fanout 32 [current_design]

# The ports' driving cells stand only outside the views. write_timing_model counts a
# clock port's driving cell into every arc, and a data input's into that pin's setup and
# hold constraints, which the parent's own driver then adds again: on the routed tile's
# fast view this took 3 to 7 ps off the hold constraints. So the abstract views are
# written with every port left undriven.
if {![info exists abstract_view]} {
  set abstract_view 0
}
if {!$abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# feed and result budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# core_rst_n from the top's synchronizer and the lane_id strap arrive with feed_*
set feed_ports [get_ports {feed_* lane_id* core_rst_n}]
set_input_delay {*}$core_reference -max [expr {0.65 * $core_period}] $feed_ports
set_input_delay {*}$core_reference -min 0 $feed_ports

set result_ports [get_ports result_*]
set_output_delay {*}$core_reference -max [expr {0.60 * $core_period}] $result_ports
set_output_delay {*}$core_reference -min 0 $result_ports

# scan
# outside shift mode the scan ports keep the tester's share of the period (2 ns of 10 ns)
if {$constraint_mode eq "shift"} {
  set scan_delay 2000
} else {
  set scan_delay [expr {0.2 * $core_period}]
}
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_reference -max $scan_delay $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
