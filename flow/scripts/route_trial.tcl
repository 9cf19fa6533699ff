# global route on the placed design, to judge a floorplan before the clock tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_route_trial_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end
