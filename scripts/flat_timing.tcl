# usage: FLAT_VIEW=flat|abstract FLAT_CORNER=slow|fast FLAT_MODE=func|shift FLAT_TOP=6_final.v FLAT_TOP_SPEF=... \
#   FLAT_TILE=6_final.v FLAT_TILE_SPEF=... FLAT_TILE_LIB=compositor_tile_slow.lib FLOW_HOME=... sta -exit flat_timing.tcl
foreach name {FLAT_VIEW FLAT_CORNER FLAT_MODE FLAT_TOP FLAT_TOP_SPEF FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
}
set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set inputs [list $::env(FLAT_TOP) $::env(FLAT_TOP_SPEF)]
if {$view eq "flat"} {
  lappend inputs $::env(FLAT_TILE) $::env(FLAT_TILE_SPEF)
} else {
  lappend inputs $::env(FLAT_TILE_LIB)
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "flat_timing: FAIL, $file is missing"
    exit 1
  }
}

# cells of the corner, SRAMs, and the tile as a netlist or as its view
set suffix [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# the flow's releases of each group; the kit also holds a later release of the fast SIMPLE set
set libraries [lsearch -all -inline -not -regexp [glob -nocomplain $platform/asap7sc7p5t_*VT_${suffix}_nldm_*.lib*] {_SRAM_|FAKE}]
set libraries [lsearch -all -inline -regexp $libraries {_(AO|OA|SIMPLE)_[A-Z]+_[A-Z]+_nldm_211120|_INVBUF_[A-Z]+_[A-Z]+_nldm_220122|_SEQ_[A-Z]+_[A-Z]+_nldm_220123}]
if {[llength $libraries] != 15} {
  puts "flat_timing: FAIL, [llength $libraries] $corner libraries found, 15 wanted"
  exit 1
}
foreach library [lsort $libraries] {
  read_liberty $library
}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/$master.lib
}
if {$view eq "flat"} {
  read_verilog $::env(FLAT_TILE)
} else {
  read_liberty $::env(FLAT_TILE_LIB)
}
read_verilog $::env(FLAT_TOP)
link_design compositor

# extracted parasitics, each tile's at its own path
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -hierarchical -filter "ref_name == compositor_tile"]
if {$view eq "flat"} {
  if {[llength $tiles] != 8} {
    puts "flat_timing: FAIL, [llength $tiles] tile instances, 8 wanted"
    exit 1
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
}

set constraint_mode $mode
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints compositor.sdc]
set_propagated_clock [all_clocks]

# figures
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
puts [format "FLAT %s %s %s setup %.1f tns %.1f hold %.1f" $view $corner $mode $setup $tns $hold]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
if {$mode eq "func"} {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
}
