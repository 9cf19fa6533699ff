# port budgets count from the built tree, so the constraints are read again before repair
if {[info exists ::sram_clock_pins]} {
  attach_sram_clocks
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# hold buffers
# the platform bars every *xp* master, the delay cells among them
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree figures at each corner
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $report "clock buffers: [llength [get_cells -quiet -hierarchical clkbuf_*]]"
puts $report "hold buffers: [llength [get_cells -quiet -hierarchical hold*]]"
close $report
foreach scene [get_scenes] {
  report_clock_skew -scenes $scene >> $::env(REPORTS_DIR)/4_clock_tree.rpt
  report_clock_latency -scenes $scene >> $::env(REPORTS_DIR)/4_clock_tree.rpt
}
