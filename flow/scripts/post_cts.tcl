# port budgets count from the balanced tree, so the constraints are read again after it
set ::clock_tree_built 1
if {[info commands balance_clock_branches] ne ""} {
  balance_clock_branches
}
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# the copies of the clock gates share their gate's enable, whose nets now need buffering
# one pass left 753 slew misses on the top's tree, 316 of them on the copies' enable pins
# behind the buffers that the pass had just added, and 437 at inverters of the window trunk
# up to 360 ps. A second pass with a 20% margin cleared every one of them, for 1 ps of hold.
if {[info exists ::clock_branches]} {
  repair_design_helper
  repair_design -slew_margin 20
}

# the worst paths as the tree left them, before any repair
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} \
  > $::env(REPORTS_DIR)/4_pre_repair.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORTS_DIR)/4_pre_repair.rpt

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
