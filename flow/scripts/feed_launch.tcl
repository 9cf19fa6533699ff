# Each tile's feed launch registers are fenced at the tile's west edge (PRE_GLOBAL_PLACE_TCL),
# so that the flight down the column ends on a register and every feed net into a tile pin
# is short. The registers are found from the tile's west feed pins back through inverters
# and buffers; a register that reaches two tiles cannot stand beside both and stops the flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc feed_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# the register behind a pin, and the inverters between them
proc feed_launch_cells {iterm} {
  set path {}
  set driver [feed_driver $iterm]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return [list $inst $path]
    }
    if {![regexp {^(INV|BUF)} [$master getName]]} {
      break
    }
    # buffers are left out, since timing-driven placement removes them
    if {[string match INV* [$master getName]]} {
      lappend path $inst
    }
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set driver [feed_driver $input]
  }
  return [list NULL $path]
}

proc snap {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {$origin + round($steps) * $step}]
}

set tile_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "compositor_tile"} {
    lappend tile_names [$inst getName]
  }
}
set tiles [lmap name [lsort -dictionary $tile_names] {$block findInst $name}]
if {![llength $tiles]} {
  error "feed launch: no compositor_tile instance"
}

# registers and inverters behind each tile's west feed pins
set owner [dict create]
set spanning {}
foreach tile $tiles {
  set name [$tile getName]
  set box [$tile getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set members($name) {}
  set pin_low {}
  set pin_high {}
  set pins 0
  foreach iterm [$tile getITerms] {
    if {![string match feed_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMax] > $middle} {
      continue
    }
    incr pins
    lappend pin_low [$pin_box yMin]
    lappend pin_high [$pin_box yMax]
    lassign [feed_launch_cells $iterm] register path
    if {$register eq "NULL"} {
      continue
    }
    foreach inst [concat [list $register] $path] {
      set cell [$inst getName]
      if {[dict exists $owner $cell] && [dict get $owner $cell] ne $name} {
        lappend spanning "$cell ([dict get $owner $cell], $name)"
        continue
      }
      if {![dict exists $owner $cell]} {
        dict set owner $cell $name
        lappend members($name) $inst
      }
    }
  }
  if {!$pins} {
    error "feed launch: $name has no feed pin on its west edge"
  }
  set pin_span($name) [list [tcl::mathfunc::min {*}$pin_low] [tcl::mathfunc::max {*}$pin_high]]
}
if {[llength $spanning]} {
  error "feed launch: [llength [lsort -unique $spanning]] cells drive feed pins of more than one tile, for example [lrange [lsort -unique $spanning] 0 4]"
}

# each tile's launch gate joins its registers, with the register behind its enable
foreach tile $tiles {
  set name [$tile getName]
  set gates {}
  foreach inst $members($name) {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set gate [feed_driver $clock]
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
      dict set gates [[$gate getInst] getName] [$gate getInst]
    }
  }
  dict for {gate_name gate} $gates {
    set foreign 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && (![dict exists $owner $load] || [dict get $owner $load] ne $name)} {
        incr foreign
      }
    }
    if {$foreign} {
      continue
    }
    set additions [list $gate]
    lassign [feed_launch_cells [$gate findITerm ENA]] register path
    if {$register ne "NULL"} {
      lappend additions $register {*}$path
    }
    foreach inst $additions {
      if {![dict exists $owner [$inst getName]]} {
        dict set owner [$inst getName] $name
        lappend members($name) $inst
      }
    }
  }
}

# fences: beside the tile's halo, over its west pins, sized to hold the cells at the placement
# density around the tap cells already there
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
set report [open $::env(REPORTS_DIR)/3_feed_launch.rpt w]
puts $report [format "%-16s %6s %6s %10s %28s" tile cells flops area_um2 fence_um]
foreach tile $tiles {
  set name [$tile getName]
  if {![llength $members($name)]} {
    error "feed launch: no launch register found behind the feed pins of $name"
  }
  set area 0.0
  set flops 0
  foreach inst $members($name) {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }

  lassign $pin_span($name) low high
  set bottom [snap $low [$core yMin] $row_height down]
  set top [snap $high [$core yMin] $row_height up]
  set halo [$tile getHalo]
  set halo_left [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  set right [snap [expr {[[$tile getBBox] xMin] - $halo_left}] [$core xMin] $site_width down]
  set width [expr {$area / ($::env(PLACE_DENSITY) * ($top - $bottom))}]
  set left [expr {$right - $width}]
  set fixed 0.0
  foreach box $fixed_boxes {
    set overlap_x [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    set overlap_y [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set fixed [expr {$fixed + double($overlap_x) * $overlap_y}]
    }
  }
  set left [snap [expr {$right - $width - $fixed / ($top - $bottom)}] [$core xMin] $site_width down]

  # inclusive, so that the hold buffers on the feed nets and the tree's gate copies can stand
  # beside the registers that they serve
  set region [odb::dbRegion_create $block feed_launch_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region feed_launch_$name]
  foreach inst $members($name) {
    $group addInst $inst
  }
  puts $report [format "%-16s %6d %6d %10.1f %28s" $name [llength $members($name)] $flops \
    [expr {$area / $dbu / $dbu}] [format "(%.2f %.2f) (%.2f %.2f)" \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]]
}
close $report
