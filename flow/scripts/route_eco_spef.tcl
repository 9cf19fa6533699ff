# extraction rewrites every wire of the database it runs on, after which the router breaks
# the nets that it does not reroute, so route_eco.tcl runs this on a saved copy in another process
read_db $::env(ROUTE_ECO_SPEF_SOURCE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_ECO_SPEF)
file delete $::env(DESIGN_NAME).totCap
