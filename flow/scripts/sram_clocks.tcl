# the tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the flops,
# so their clock pins leave the tree here and join the register tree's leaves afterwards
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "compositor_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "sram clocks: [llength $::sram_clock_pins] pins taken off the tree"

# nets from a clock pin up through buffers and inverters, stopping at clock gates
proc clock_path {iterm} {
  set nets {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets [$net getName]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs {}
    foreach other [[$driver getInst] getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set iterm [lindex $inputs 0]
  }
  return $nets
}

proc attach_sram_clocks {} {
  set block [ord::get_db_block]

  # leaf clock buffers of the register tree, by their root net
  set leaves {}
  set seen {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    foreach net_name [clock_path $clock_pin] {
      dict lappend leaves $net_name $driver
    }
  }

  # each SRAM gets a clock buffer of its own beside its pin, fed from the net that feeds the
  # nearest leaf buffer, so that it is clocked with the registers around it
  set report [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
  set count 0
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {![dict exists $leaves $root]} {
      error "sram clocks: no register on $root for $inst_name/$pin_name"
    }
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_[incr count]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block sram_clock_net_$count]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    puts $report "$inst_name/$pin_name root $root beside [$best getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
  }
  close $report
}
