# One mode's constraints as the timer holds them once the project's SDC is read on the final
# database with sign-off's slow parasitics, written out by write_sdc: the port budgets that
# the sign-off tool's sdc.tcl computes stand in it as plain delays against their reference
# registers, and it sources no file.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow
foreach library $::env(SDC_LIBERTY) {
  read_liberty -corner slow $library
}
read_db $::env(SDC_DATABASE)
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT)
