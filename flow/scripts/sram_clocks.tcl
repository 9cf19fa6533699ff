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

  # register leaves by their root net
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [list [$clock_pin getNet] {*}[$inst getLocation]]
    foreach net_name [clock_path $clock_pin] {
      dict lappend leaves $net_name $leaf
    }
  }

  set report [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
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
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts $report "$inst_name/$pin_name root $root leaf [$best getName] [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um"
  }
  close $report
}
