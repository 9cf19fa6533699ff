# One mode's constraints as the timer holds them once the project's SDC is read on the final
# database with sign-off's parasitics, written out by write_sdc: the port budgets that the
# sign-off tool's sdc.tcl computes stand in it as plain delays against their reference
# registers, and it sources no file. Every corner is loaded, so that the reference register is
# the one nearest the mean arrival at each of them.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(SDC_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(SDC_DATABASE)
foreach corner $corners {
  read_spef -corner $corner $::env(SDC_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT)
