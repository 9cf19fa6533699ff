# usage: CHECK_DATABASE=3_place.odb openroad -exit -no_init check_slvt.tcl
set slvt_limit 32.0

if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
  puts "check_slvt: FAIL, no database (CHECK_DATABASE)"
  exit 1
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# standard cells by flavour
# fill, decap and taps hold no logic and come in every flavour, and their number
# follows the free area and the rows, so they are listed but not counted
set flavours {SL 0 L 0 R 0}
set physical {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr physical $type
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}

set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts "database $::env(CHECK_DATABASE)"
puts "design [$block getName], $cells standard cells"
foreach {flavour label} {SL SLVT L LVT R RVT} {
  set count [dict get $flavours $flavour]
  puts [format "  %-5s %7d  %5.1f%%" $label $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
dict for {type count} $physical {
  puts "  not counted: $count $type"
}

if {[llength $unknown]} {
  puts "check_slvt: FAIL, [llength $unknown] cells of no known flavour: [lrange $unknown 0 4]"
  exit 1
}
if {$cells == 0} {
  puts "check_slvt: FAIL, no standard cells"
  exit 1
}
set share [expr {100.0 * [dict get $flavours SL] / $cells}]
if {$share > $slvt_limit} {
  puts [format "check_slvt: FAIL, SLVT %.1f%% of cells, at most %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "check_slvt: pass, SLVT %.1f%% of cells, at most %.0f%%" $share $slvt_limit]
