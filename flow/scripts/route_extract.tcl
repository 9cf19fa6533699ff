# parasitics of the routed database for route_eco.tcl, in a session of its own:
# extraction rewrites the wires in memory, and the detailed router then finds them
# broken (thousands of violations and connectivity errors on untouched nets)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
