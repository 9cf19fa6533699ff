# usage: CHECK_DATABASE=3_place.odb FLOW_HOME=/opt/orfs/flow openroad -exit -no_init check_fanout.tcl
set fanout_limit 32
set shown 10

if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
  puts "check_fanout: FAIL, no database (CHECK_DATABASE)"
  exit 1
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# liberty tells flops, buffers and inverters apart
set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*]
set libraries [lsearch -all -inline -not -regexp $libraries {_SRAM_|FAKE}]
if {[llength $libraries] != 15} {
  puts "check_fanout: FAIL, [llength $libraries] slow-corner libraries found, 15 wanted"
  exit 1
}
foreach library [lsort $libraries] {
  read_liberty $library
}

set repeaters {}
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set cell [get_lib_cells -quiet */$master_name]
  if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    dict set repeaters $master_name 1
  }
}

# loads behind a net, through buffers and inverters
# repair keeps every net under the limit by buffering, so the register's own
# net says little, and the loads that the buffer tree serves are counted
proc loads {net depth} {
  global repeaters
  if {$depth > 64} {
    error "repeater chain deeper than 64 at [$net getName]"
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![dict exists $repeaters [[$inst getMaster] getName]]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [loads [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc direct_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# every flop output
set outputs {}
foreach pin [all_registers -edge_triggered -output_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  lappend outputs [list [$inst getName] [[$inst getMaster] getName] [$iterm getMTerm] \
    [direct_loads $net] [loads $net 0]]
}
set flops [llength [all_registers -edge_triggered -cells]]
if {$flops == 0 || [llength $outputs] == 0} {
  puts "check_fanout: FAIL, no flip-flop outputs found"
  exit 1
}

set outputs [lsort -integer -decreasing -index 4 $outputs]
set over {}
foreach item $outputs {
  if {[lindex $item 4] > $fanout_limit} {
    lappend over $item
  }
}

puts "database $::env(CHECK_DATABASE)"
puts "design [$block getName], $flops flip-flops, [llength $outputs] outputs"
puts [format "%6s %6s  %s" "loads" "net" "register"]
foreach item [lrange $outputs 0 [expr {$shown - 1}]] {
  lassign $item name master mterm direct total
  puts [format "%6d %6d  %s/%s (%s)" $total $direct [string map {\\ {}} $name] [$mterm getName] $master]
}

if {[llength $over]} {
  puts "check_fanout: FAIL, [llength $over] flip-flop outputs drive more than $fanout_limit loads"
  exit 1
}
puts "check_fanout: pass, at most [lindex $outputs 0 4] loads, limit $fanout_limit"
