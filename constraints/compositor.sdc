# the flow and the timing model read this file alone (functional periods, scan_en free), so
# that shift paths get hold repair and the model carries scan_en's checks; sign-off reads it
# through the func and shift files, which set the mode first
if {![info exists constraint_mode]} {
  set constraint_mode flow
}

# clocks
if {$constraint_mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 943
  set fabric_period 1111
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# mode
# the shift mode leaves scan_en free and times it as an input at the 10 ns shift period (scan
# below), so that the scan flops' SE pins and the clock gates' test enables get their checks
if {$constraint_mode eq "func"} {
  # scan_en is held low in the functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# port environment
# The ports' driving cells stand only outside the views. write_timing_model counts a
# clock port's driving cell into every arc, and a data input's into that pin's setup and
# hold constraints, which the parent's own driver then adds again: on the routed tile's
# fast view this took 3 to 7 ps off the hold constraints. So the timing model is written
# with every port left undriven.
if {![info exists abstract_view]} {
  set abstract_view 0
}
if {!$abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk fabric_clk}]
}

set_load 4 [all_outputs]
set_max_fanout 32 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the SRAM Liberty is typical only, so its arcs carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# input stream
set stream_inputs [get_ports {in_valid in_data*}]
set_input_delay {*}$fabric_reference -max 600 $stream_inputs
set_input_delay {*}$fabric_reference -min 0 $stream_inputs
set_output_delay {*}$fabric_reference -max 600 [get_ports in_ready]
set_output_delay {*}$fabric_reference -min 0 [get_ports in_ready]

# output stream
set stream_outputs [get_ports {out_valid out_data*}]
set_output_delay {*}$core_reference -max 380 $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs
set_input_delay {*}$core_reference -max 420 [get_ports out_ready]
set_input_delay {*}$core_reference -min 0 [get_ports out_ready]

# scan
# chains 38 and 39 are the fabric domain's, the rest core_clk's
# outside shift mode the scan ports keep the tester's share of the period (2 ns of 10 ns)
if {$constraint_mode eq "shift"} {
  set core_scan_delay 2000
  set fabric_scan_delay 2000
} else {
  set core_scan_delay [expr {0.2 * $core_period}]
  set fabric_scan_delay [expr {0.2 * $fabric_period}]
}
set fabric_scan_in [get_ports {scan_in[38] scan_in[39]}]
set fabric_scan_out [get_ports {scan_out[38] scan_out[39]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core_reference -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out

set_input_delay {*}$fabric_reference -max $fabric_scan_delay $fabric_scan_in
set_input_delay {*}$fabric_reference -min 0 $fabric_scan_in
set_output_delay {*}$fabric_reference -max $fabric_scan_delay $fabric_scan_out
set_output_delay {*}$fabric_reference -min 0 $fabric_scan_out

# scan_en reaches registers of both domains
set_input_delay {*}$core_reference -max $core_scan_delay [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_reference -max $fabric_scan_delay [get_ports scan_en] -add_delay
set_input_delay {*}$fabric_reference -min 0 [get_ports scan_en] -add_delay

# scan_en changes only while both clocks run at the 10 ns shift period, where the shift mode
# times its setup, so the flow repairs only its hold, which no period changes; the abstract
# view keeps its setup too
if {$constraint_mode eq "flow" && !$abstract_view} {
  set_false_path -setup -from [get_ports scan_en]
}

# raw resets
# each raw reset is asynchronous and enters a two-stage synchronizer in its own domain
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_reference 0 [get_ports fabric_rst_n]

# the bound keeps core_rst_n within one core period of its synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous to core_clk, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]

# the bound keeps fabric_rst_n within one fabric period of its synchronizer
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
# fabric_rst_n is asynchronous to fabric_clk, so it has no hold check
set_false_path -hold -from [get_ports fabric_rst_n]

# fabric and core crossing
# only the Gray pointers and the reset handshake cross, each into a two-stage synchronizer
set crossing_bound [expr {min($core_period, $fabric_period)}]

# the bound is the smaller period, so a pointer's bits never land more than one cycle apart
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the same bound for the pointers and handshake going back to the fabric side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# the clocks are asynchronous, so the crossing has no hold check
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so the crossing back has no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
