# usage: CHECK_DATABASE=3_place.odb DEMAND_OUT=folder openroad -exit -no_init wire_demand.tcl
# writes each signal net's pin bounding box and each macro's outline, for wire_demand.py
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set nets [open $::env(DEMAND_OUT)/nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] > 1} {
    puts $nets "[tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]"
  }
}
close $nets

set macros [open $::env(DEMAND_OUT)/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $macros "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $macros
set die [$block getDieArea]
set outline [open $::env(DEMAND_OUT)/die.txt w]
puts $outline "$dbu [$die xMax] [$die yMax]"
close $outline
