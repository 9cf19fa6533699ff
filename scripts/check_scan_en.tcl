# usage: CHECK_DATABASE=3_place.odb CHECK_SDC=constraints/compositor_tile_shift.sdc [CHECK_LIBERTY="tile and SRAM views"] \
#   FLOW_HOME=/opt/orfs/flow openroad -exit -no_init -threads 1 check_scan_en.tcl
set shown 5

foreach name {CHECK_DATABASE CHECK_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_scan_en: FAIL, $name names no file"
    exit 1
  }
}
set database $::env(CHECK_DATABASE)
read_db $database
set block [ord::get_db_block]

# slow corner
set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*]
set libraries [lsearch -all -inline -not -regexp $libraries {_SRAM_|FAKE}]
if {[llength $libraries] != 15} {
  puts "check_scan_en: FAIL, [llength $libraries] slow-corner libraries found, 15 wanted"
  exit 1
}
if {[info exists ::env(CHECK_LIBERTY)]} {
  foreach library $::env(CHECK_LIBERTY) {
    if {![file exists $library]} {
      puts "check_scan_en: FAIL, no Liberty view $library"
      exit 1
    }
    lappend libraries $library
  }
}
foreach library [lsort $libraries] {
  read_liberty $library
}

set ::clock_tree_built [expr {[regexp {^([0-9])_} [file tail $database] -> step] && $step >= 4}]
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, $spef"
} elseif {[info exists step] && $step >= 3} {
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  set parasitics "none, the database is not placed"
}

# pins that scan_en must reach
set wanted {}
set counts {scan 0 gate 0 tile 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]} $master]} {
    set kind scan
    set pin SE
  } elseif {[string match ICG* $master]} {
    set kind gate
    set pin SE
  } elseif {$master eq "compositor_tile"} {
    set kind tile
    set pin scan_en
  } else {
    continue
  }
  dict set wanted [$inst findITerm $pin] [string map {\\ {}} [$inst getName]]/$pin
  dict incr counts $kind
}

set faults {}
if {[dict size $wanted] == 0} {
  puts "check_scan_en: FAIL, no scan flop, clock gate or tile in [$block getName]"
  exit 1
}
if {[dict get $counts tile] && ![llength [get_lib_cells -quiet */compositor_tile]]} {
  lappend faults "no Liberty view of compositor_tile (CHECK_LIBERTY)"
}

# connectivity, through buffers and inverters
# a pin behind an odd number of inverters gets the complement of scan_en, so it is not reached.
# The top's flow buffers scan_en as a chain along its sinks, 86 repeaters deep on one routed
# top, so the walk goes net by net with no depth bound.
proc repeater_kind {master} {
  global repeaters
  set name [$master getName]
  if {![dict exists $repeaters $name]} {
    set cell [get_lib_cells -quiet */$name]
    dict set repeaters $name [expr {[llength $cell] == 0 || [$master isBlock] ? "" :
      [get_property $cell is_inverter] ? "inverter" : [get_property $cell is_buffer] ? "buffer" : ""}]
  }
  return [dict get $repeaters $name]
}
set repeaters {}
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "check_scan_en: FAIL, [$block getName] has no scan_en net"
  exit 1
}
set connected {}
set visited {}
set queue [list [list [$port getNet] 0]]
set depth 0
while {[llength $queue]} {
  set next {}
  foreach entry $queue {
    lassign $entry net inverted
    if {[dict exists $visited $entry]} {
      continue
    }
    dict set visited $entry 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [repeater_kind [[$iterm getInst] getMaster]]
      if {$kind eq ""} {
        if {!$inverted} {
          dict set connected $iterm 1
        }
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    }
  }
  set queue $next
  incr depth
}
set unreached {}
dict for {iterm name} $wanted {
  if {![dict exists $connected $iterm]} {
    lappend unreached $name
  }
}
if {[llength $unreached]} {
  lappend faults "[llength $unreached] pins not on scan_en's net: [join [lrange $unreached 0 $shown-1] ", "]"
}

# mode
set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$value ne "X"} {
  lappend faults "the constraints hold scan_en at $value"
}

# setup and hold checks on paths from scan_en
# several paths are kept per endpoint, because at the top scan_en also launches from the
# other clock's reference, which ends in the crossing bound and not in a setup check
foreach side {max min} {
  set worst($side) ""
  set timed {}
  foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $side \
                 -group_path_count 1000000 -endpoint_path_count 4] {
    if {!([$end is_check] || [$end is_gated_clock])} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
    if {![dict exists $wanted $iterm]} {
      continue
    }
    dict set timed $iterm 1
    set slack [get_property $end slack]
    if {$worst($side) eq "" || $slack < [lindex $worst($side) 0]} {
      set worst($side) [list $slack [dict get $wanted $iterm]]
    }
  }
  set untimed {}
  dict for {iterm name} $wanted {
    if {![dict exists $timed $iterm]} {
      lappend untimed $name
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {[llength $untimed]} {
    lappend faults "[llength $untimed] of [dict size $wanted] pins have no $check check from scan_en: [join [lrange $untimed 0 $shown-1] ", "]"
  }
  set figure($check) [expr {$worst($side) eq "" ? "none" :
    [format "%.1f ps at %s" {*}$worst($side)]}]
}

puts "database $database"
puts "constraints $::env(CHECK_SDC)"
puts "design [$block getName], corner slow, parasitics $parasitics, clock [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts "repeater levels on scan_en: [expr {$depth - 1}]"
puts "pins [dict size $wanted]: [dict get $counts scan] scan flop SE, [dict get $counts gate] clock gate SE, [dict get $counts tile] tile scan_en"
puts "worst setup slack from scan_en $figure(setup)"
puts "worst hold slack from scan_en $figure(hold)"
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL  $fault"
  }
  puts "check_scan_en: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_scan_en: pass, scan_en reaches [dict size $wanted] pins, each with setup and hold checks"
