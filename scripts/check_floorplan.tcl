set utilization_target 58.0
# the outline holds the scan netlist at 58%; taps and placement buffers add up to three points
set utilization_tolerance 3.0
set aspect_target 1.1
set aspect_tolerance 0.01
set channel_limit 10.0
set faults 0

proc judge {passed text} {
  global faults
  if {$passed} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr faults
  }
}

# flow settings
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    judge 0 "setting $name is in the flow configuration"
    return ""
  }
  return [dict get $settings $name]
}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set design [$block getName]
judge [expr {$design eq [setting DESIGN_NAME]}] "database $design matches the configuration"

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# utilization: cells, taps and macros over the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]

# routing layers
set top_layer [setting MAX_ROUTING_LAYER]
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set pins_above 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getType] eq "ROUTING" && [[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        incr pins_above
      }
    }
  }
}
judge [expr {$pins_above == 0}] "no signal pin above $top_layer ($pins_above)"

set supply_layer [expr {$design eq "compositor_tile" ? "M6" : "M9"}]
set supply_level [[[[ord::get_db] getTech] findLayer $supply_layer] getRoutingLevel]
set supply_above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_level} {
        incr supply_above
      }
    }
  }
}
judge [expr {$supply_above == 0}] "no supply wire above $supply_layer ($supply_above)"

# pin sides
proc pins_on_side {pattern side {except ""}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || ($except ne "" && [string match $except [$bterm getName]])} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set on_side [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {[llength [$bterm getBPins]] == 0 || !$on_side} {
      lappend wrong [$bterm getName]
    }
  }
  judge [expr {$count > 0 && [llength $wrong] == 0}] \
    "$pattern[expr {$except ne "" ? " but $except" : ""}] on the $side edge ($count pins, [llength $wrong] elsewhere[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"
}

# scan flops
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain
  } elseif {[string match SDF* $name]} {
    incr scan
  }
}
judge [expr {$plain == 0 && $scan > 0}] "every flop is a scan flop ($scan scan, $plain plain)"

# scan chains
# each chain is traced from its scan_in port through SI pins, buffers and inverters to its scan_out port
source [file join [file dirname [info script]] .. flow scripts scan_chains.tcl]
if {[dict exists $settings SCAN_SYNCHRONIZERS]} {
  set ::env(SCAN_SYNCHRONIZERS) [dict get $settings SCAN_SYNCHRONIZERS]
}

proc scan_successors {net depth} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set on_chains 0
set chain_faults {}
set lengths {}
foreach entry [setting SCAN_CHAINS] {
  lassign [split $entry :] port clock
  set bterm [$block findBTerm scan_in\[$port\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set ended 0
  set clocks {}
  while {$net ne "NULL"} {
    set next [scan_successors $net 0]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 0 && [lsearch -exact $ports [list port scan_out\[$port\]]] >= 0} {
      set ended 1
      break
    }
    if {[llength $flops] != 1} {
      lappend chain_faults "chain $port breaks after $length flops ([llength $flops] successors)"
      break
    }
    set last [lindex $flops 0 1]
    dict set clocks [clock_source [$last findITerm CLK]] 1
    incr length
    if {$length > 100000} {
      lappend chain_faults "chain $port loops"
      break
    }
    set net [[$last findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $port does not reach scan_out\[$port\]"
  }
  if {[dict keys $clocks] ne [list $clock]} {
    lappend chain_faults "chain $port clocked by [dict keys $clocks], not $clock alone"
  }
  if {$last ne "" && [synchronizer_input $last]} {
    lappend chain_faults "chain $port ends on the synchronizer stage [$last getName]"
  }
  dict lappend lengths $clock $length
  incr on_chains $length
  puts "info  chain $port on $clock: $length flops"
}
judge [expr {[llength $chain_faults] == 0}] "chains run from scan_in to scan_out on one clock each ([llength $chain_faults] faults[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}])"
judge [expr {$on_chains == $scan}] "every scan flop is on a chain ($on_chains of $scan)"
dict for {clock counts} $lengths {
  judge [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 1}] "chains on $clock balanced ($counts)"
}

if {$design eq "compositor_tile"} {
  # tile outline
  judge [expr {[setting TILE_UTILIZATION] == $utilization_target}] "TILE_UTILIZATION [setting TILE_UTILIZATION], target $utilization_target"
  judge [expr {[setting TILE_ASPECT] == $aspect_target}] "TILE_ASPECT [setting TILE_ASPECT], target $aspect_target"
  judge [expr {$top_layer eq "M6"}] "MAX_ROUTING_LAYER $top_layer, target M6"
  set aspect [expr {double([$die dy]) / [$die dx]}]
  judge [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
    [format "outline %.3f x %.3f um, height %.3f times the width" [microns [$die dx]] [microns [$die dy]] $aspect]
  judge [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%%, target %.0f +- %.0f" $utilization $utilization_target $utilization_tolerance]

  # pin keep-out between the die edge and the rows
  set margin [expr {round([setting TILE_MARGIN] * $dbu)}]
  set keepout [expr {min([$core xMin] - [$die xMin], [$core yMin] - [$die yMin], [$die xMax] - [$core xMax], [$die yMax] - [$core yMax])}]
  judge [expr {$keepout >= $margin}] [format "rows keep %.2f um from the die edge" [microns $keepout]]

  # pins
  pins_on_side feed_* west feed_comp*
  pins_on_side feed_comp* east
  pins_on_side result_* east
  set clock [[$block findBTerm core_clk] getBBox]
  set offset [expr {abs(([$clock yMin] + [$clock yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2)}]
  judge [expr {[$clock xMin] == [$die xMin] && $offset <= [$die dy] / 20}] \
    [format "core_clk on the west edge, %.2f um from its middle" [microns $offset]]
} else {
  judge [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER $top_layer, target M7"
  pins_on_side in_* west
  pins_on_side out_* east

  # macros, keep-outs and orientation
  set tiles {}
  set banks {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    if {$master eq "compositor_tile"} {
      lappend tiles $inst
    } elseif {$master eq "fakeram_256x128"} {
      lappend banks $inst
    }
  }
  judge [expr {[llength $tiles] == 8}] "eight tiles ([llength $tiles])"
  set turned {}
  foreach inst $tiles {
    if {[$inst getOrient] ne "R0"} {
      lappend turned [$inst getName]
    }
  }
  judge [expr {[llength $turned] == 0}] "tiles R0 ([llength $turned] turned[expr {[llength $turned] ? ": $turned" : ""}])"
  set bare {}
  foreach inst $macros {
    if {[$inst getHalo] eq "NULL"} {
      lappend bare [$inst getName]
    }
  }
  judge [expr {[llength $bare] == 0}] "halos on [llength $macros] macros ([llength $bare] without[expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}])"

  # channels of the tile column
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $tiles]
  set gaps {}
  for {set i 1} {$i < [llength $tiles]} {incr i} {
    lappend gaps [microns [expr {[[[lindex $tiles $i] getBBox] yMin] - [[[lindex $tiles $i-1] getBBox] yMax]}]]
  }
  judge [expr {[tcl::mathfunc::min {*}$gaps] >= 0 && [tcl::mathfunc::max {*}$gaps] <= $channel_limit}] \
    [format "tile channels %.2f to %.2f um, at most %.0f" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $channel_limit]

  # pin edges: CDC macros face east, composite macros west, bank columns face each other
  set middle 0
  foreach inst $banks {
    set middle [expr {$middle + ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / [llength $banks]}]
  }
  set facing_wrong {}
  set judged 0
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_x [expr {$pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0}]
      incr pins
    }
    switch $master {
      fakeregfile_64x64 { set wanted east }
      fakeregfile_128x64 { set wanted west }
      fakeram_256x128 { set wanted [expr {$centre < $middle ? "east" : "west"}] }
      default { continue }
    }
    incr judged
    if {$pins == 0 || ($pin_x / $pins > $centre ? "east" : "west") ne $wanted} {
      lappend facing_wrong "[$inst getName] ([$inst getOrient])"
    }
  }
  judge [expr {$judged == 32 && [llength $facing_wrong] == 0}] \
    "$judged SRAMs face their logic ([llength $facing_wrong] wrong[expr {[llength $facing_wrong] ? ": [lrange $facing_wrong 0 4]" : ""}])"
  puts [format "info  utilization %.1f%%" $utilization]
}

if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: pass"
