# Clock sinks that the tree builder misplaces leave the clock before the tree is built,
# and post_cts.tcl hangs them on the built register tree afterwards.
#
# SRAM clock pins: the builder puts them on its macro tree, clocked well ahead of the
# flops. Each gets a buffer of its own, fed from the register tree net whose
# arrival comes closest to the median arrival of its clock's registers (hang_srams). Fed
# instead from the net above the nearest leaf buffer, whatever its arrival, the composite
# store's register files were clocked about 180 ps after the median at the slow corner,
# behind a last-level wire of 90 um that the clock gates' buffers had loaded as well.
#
# Tiles: on the macro tree the builder set them 200 ps early against the registers once
# the register tree was built over every flop. Each gets a buffer of its own,
# fed from the net on the register tree whose arrival leaves the tile's own insertion
# delay, from its Liberty view, before the registers' median arrival (hang_tiles); a tile
# far from every early net, as at the ends of the column, is fed through a chain of
# buffers.
#
# Clock gates: the builder treats a gate's clock pin as a macro pin, so the gates join the
# macro tree too, up to 200 ps ahead of the registers that drive their enables, and the
# registers behind a gate get a tree of their own. Here the gated registers go onto the
# gate's own clock, so that the tree reaches them as plain registers, and the gates leave
# the clock. Afterwards each gate's registers are split by place into groups of at most
# 24 within 20 um, and each group gets a copy of the gate beside it, clocked through a
# buffer of its own from the net above its leaf buffer (hang_clock_gates): the buffer and
# the copy stand in for the leaf buffer, so the registers behind the copy come about one
# gate delay after the others, and the copy's clock one buffer before. A copy whose
# registers then come more than 25 ps off their clock's median arrival is fed again from a
# nearby tree net (refeed_clock_gates).
#
# Before the copies are fed again, each clock net whose loads lie across the tile column
# from its driver gets a buffer beside its driver and one at the far mouth of a channel
# between two tiles (bridge_column_crossings), and the tiles, SRAMs and their chains are
# fed from their own side of the column. Each such buffer stands beside the driver of the
# net it hangs on, so that net takes a pin and not a wire (driver_place). Last, a clock
# buffer left with more than 32 loads gets copies beside it (split_wide_clock_nets).
source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^([rw]|core_)?clk$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set entry [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        if {[$master getName] eq "compositor_tile"} {
          lappend ::tile_clock_pins $entry
        } else {
          lappend ::sram_clock_pins $entry
        }
        $iterm disconnect
      }
    }
  }
}
puts "clock sinks: [llength $::sram_clock_pins] SRAM and [llength $::tile_clock_pins] tile clock pins taken off the tree"

set ::gated_pins {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [$clock_pin getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$root eq "NULL" || $gated eq "NULL"} {
    error "clock gates: [$inst getName] has no clock or no gated clock"
  }
  set pins {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    set sink [$iterm getInst]
    if {![string match SDF* [[$sink getMaster] getName]]} {
      error "clock gates: [$inst getName] drives [$sink getName] ([[$sink getMaster] getName]), only flops are handled"
    }
    lappend ::gated_pins [list [$sink getName] [[$iterm getMTerm] getName] [$inst getName]]
    $iterm disconnect
    $iterm connect $root
  }
  $clock_pin disconnect
  incr gates
}
puts "clock gates: $gates gates taken off the tree, [llength $::gated_pins] gated registers moved onto their clocks"

# Registers on port paths must be clocked within 5% of the period of their mean at sign-off,
# and on the tree over every flop the latest came 155 ps after it. They leave the tree here, and each
# group of them by place gets a buffer of its own, fed like an SRAM (hang_port_registers).
# Gated registers stay with their gate's copies, and the scan ports are left out, since
# scan_en is held in the functional mode.
set gated_registers {}
foreach entry $::gated_pins {
  dict set gated_registers [lindex $entry 0] 1
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^scan_(en|in)} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers [concat \
  [get_fanout -from $data_inputs -flat -endpoints_only -only_cells] \
  [get_fanin -to $data_outputs -flat -startpoints_only -only_cells]]
set ::port_register_pins {}
set skipped 0
set seen {}
foreach cell $port_registers {
  # a port that reaches another port directly stands for the top instance, which has no master
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  if {[dict exists $gated_registers [$inst getName]]} {
    incr skipped
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::port_register_pins [list [$inst getName] CLK [$net getName]]
    $iterm disconnect
  }
}
puts "port registers: [llength $::port_register_pins] taken off the tree, $skipped gated ones left with their gates"

# ---- after the tree

# nets from a clock pin up through buffers and inverters, leaf first, stopping at clock gates
proc clock_path {iterm} {
  set nets {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets [$net getName]
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inputs [input_pins [$driver getInst]]
    if {[llength $inputs] != 1} {
      break
    }
    set iterm [lindex $inputs 0]
  }
  return $nets
}

# leaf buffers of the register tree, listed under every net above them
proc leaf_buffers {} {
  set block [ord::get_db_block]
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
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set driver [$driver getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    foreach net_name [clock_path $clock_pin] {
      dict lappend leaves $net_name $driver
    }
  }
  return $leaves
}

# the leaf buffer under root nearest to (x, y), in database units
proc nearest_leaf {leaves root x y} {
  if {![dict exists $leaves $root]} {
    error "clock sinks: no register leaf under $root"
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
  return [list $best $best_distance]
}

# A sink hung on an upper net of the built tree loads it with its wire, which slows every
# branch below that net and unbalances the subtrees that the builder balanced (three bridges
# on one net put 48 fF on it, and a register under it missed hold by 46 ps after repair at
# global route). The buffer that feeds a sink at (x, y) therefore stands beside its feed
# net's driver and drives the wire itself, so the feed net takes one more input pin. A feed
# from across the tile column keeps its buffer at the sink, since a wire across the column
# is left to the column's bridges.
proc driver_place {net x y} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [list $x $y]
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {![info exists ::column_span]} {
    set ::column_span [column_span]
  }
  if {[column_side $::column_span $driver_x] ne [column_side $::column_span $x]} {
    return [list $x $y]
  }
  return [list $driver_x $driver_y]
}

# a buffer fed from net feed, driving the sink pin alone
proc clock_buffer {name master feed iterm} {
  lassign [$iterm getAvgXY] found x y
  set buffer [clock_repeater $name $master $feed {*}[driver_place $feed $x $y]]
  $iterm connect [[$buffer findITerm Y] getNet]
  return $buffer
}

# a hung buffer for a sink at (x, y) moved onto another feed net
proc feed_from {buffer net x y} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[driver_place $net $x $y]
}

# a clock buffer placed at (x, y), fed from net input, driving a new clock net name_net
proc clock_repeater {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $buffer
}

# a gate's registers split by place into groups of at most limit registers, each at most
# span database units wide and high, halving along the longer side
proc split_by_place {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && max($width, $height) <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_by_place [lrange $sorted $half end] $limit $span]]
}

proc hang_clock_gates {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set limit 24
  set span [expr {20 * [$block getDbUnitsPerMicron]}]
  # the tree's own buffer (CTS_ARGS -buf_list)
  set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]
  set by_gate {}
  foreach entry $::gated_pins {
    lassign $entry inst_name pin_name gate_name
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    dict lappend by_gate $gate_name [list $x $y [$inst findITerm $pin_name]]
  }

  set report [open $::env(REPORTS_DIR)/4_clock_gates.rpt w]
  set copies 0
  set emptied {}
  foreach gate_name [lsort [dict keys $by_gate]] {
    set gate [$block findInst $gate_name]
    set number 0
    foreach group [split_by_place [dict get $by_gate $gate_name] $limit $span] {
      set count [llength $group]
      set master [$db findMaster [expr {$count > 12 ? "ICGx8DC_ASAP7_75t_R" : "ICGx4_ASAP7_75t_R"}]]

      # the leaf net that most of the group's registers are on, and the net above it
      set votes {}
      foreach item $group {
        dict incr votes [[[lindex $item 2] getNet] getName]
      }
      set leaf_name ""
      foreach {name votes_for} $votes {
        if {$leaf_name eq "" || $votes_for > [dict get $votes $leaf_name]} {
          set leaf_name $name
        }
      }
      foreach item $group {
        if {[[[lindex $item 2] getNet] getName] eq $leaf_name} {
          set path [clock_path [lindex $item 2]]
          break
        }
      }
      set feed [$block findNet [lindex $path [expr {[llength $path] > 1 ? 1 : 0}]]]

      if {$number == 0} {
        set copy $gate
        $copy swapMaster $master
        set gated [[$copy findITerm GCLK] getNet]
      } else {
        set copy [odb::dbInst_create $block $master ${gate_name}_clone$number]
        foreach iterm [input_pins $gate] {
          set pin_name [[$iterm getMTerm] getName]
          if {$pin_name ne "CLK" && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $pin_name] connect [$iterm getNet]
          }
        }
        set gated [odb::dbNet_create $block ${gate_name}_clone${number}_clk]
        $gated setSigType CLOCK
        [$copy findITerm GCLK] connect $gated
      }
      incr number

      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        incr sum_x $x
        incr sum_y $y
        dict set emptied [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $gated
      }
      $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $copy setPlacementStatus PLACED
      incr copies
      # a buffer of the leaf's kind beside the copy keeps the feed net's load and the
      # copy's clock slew as a leaf buffer's would be
      clock_buffer clock_gate_buffer_$copies $leaf_master $feed [$copy findITerm CLK]
      puts $report "[$copy getName] [$master getName]: $count registers, clock from [$feed getName]"
    }
  }

  # leaf buffers that drove gated registers only are left without loads
  set removed 0
  foreach net_name [dict keys $emptied] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts $report "[dict size $by_gate] gates as $copies copies including the gates themselves; $removed leaf buffers left without loads removed"
  close $report
  puts "clock gates: [dict size $by_gate] gates as $copies copies, $removed emptied leaf buffers removed"
}

# the tile's insertion delay at the slow corner, from its Liberty view: the mean of its
# early and late clock tree paths, since paths into the tile are captured on the early one
# and paths out of it launched on the late one
proc tile_insertion {} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[string match *compositor_tile_slow.lib $file]} {
      set stream [open $file]
      set text [read $stream]
      close $stream
      set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
      set values {}
      foreach kind {min max} {
        if {![regexp $kind$pattern $text -> value]} {
          error "tile clocks: no ${kind}_clock_tree_path in $file"
        }
        lappend values $value
      }
      return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
  }
  error "tile clocks: no slow Liberty view of the tile in SLOW_LIB_FILES"
}

proc clock_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "tile clocks: no arrival at $pin_name"
  }
  return $value
}

# the median clock arrival of root's scan flops, and their count
proc register_median {root} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $root] -edge_triggered -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [clock_arrival [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    error "clock sinks: no registers on $root"
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals [expr {[llength $arrivals] / 2}]] [llength $arrivals]]
}

# each sink pin (a tile's or an SRAM's clock pin) gets a buffer of its own, fed from a net
# of its clock's register tree whose arrival plus the buffer's delay comes closest to the
# target: the median arrival of that clock's registers less the insertion delay behind the
# pin. The first choice is among the nets above the nearest leaf buffer, with the buffer's
# delay taken as buffer_delay. A net whose driver stands far from the pin brings a long
# wire, so each sink that then lands more than 20 ps off its target is fed once more:
# among the tree nets whose driver stands within reach um of the pin, the delay is taken
# as buffer_delay plus the wire delay per um that the sink's first choice showed, and the
# sink moves only if that promises to land it nearer. A sink still more than 20 ps late is
# then fed through a chain of buffers, one every chain_step um, from the tree net whose
# arrival plus stage_delay a stage comes closest, and the chain is sized once more from
# the delay a stage it showed. Needs propagated clocks.
proc tile_feed_nets {leaf} {
  set block [ord::get_db_block]
  set candidates {}
  foreach net_name [clock_path [$leaf findITerm A]] {
    set driver [net_driver [$block findNet $net_name]]
    if {$driver eq ""} {
      set arrival 0.0
    } else {
      set arrival [clock_arrival [pin_name $driver]]
    }
    lappend candidates [list $net_name $arrival]
  }
  return $candidates
}

# nets that the tree builder's buffers (and the column bridges' far buffers) under root
# drive within reach of (x, y), on the same side of the tile column: name,
# arrival at the driver, the driver's distance and the driver's place, in database units
proc tree_nets_near {root x y reach {span {}}} {
  set block [ord::get_db_block]
  set candidates {}
  set side [column_side $span $x]
  foreach inst [$block getInsts] {
    # the tree builder's buffers, and the far buffers of the column's bridges
    if {![string match clkbuf_* [$inst getName]] && ![string match column_bridge_*_far [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach || [column_side $span $driver_x] ne $side} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [lsearch -exact [clock_path [$inst findITerm A]] $root] < 0} {
      continue
    }
    lappend candidates [list [[$output getNet] getName] [clock_arrival [$inst getName]/Y] $distance $driver_x $driver_y]
  }
  return $candidates
}

proc closest_feed {candidates delay target} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net_name arrival
    set error [expr {abs($arrival + $delay - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

# a chain of buffers from net source towards the point (x1, y1), one every step database
# units along a path that runs in x and then in y from the source's driver at (x0, y0), the
# first beside that driver and the last one step short of (x1, y1); returns the chain's buffers
proc repeater_chain {name master source x0 y0 x1 y1 step} {
  set block [ord::get_db_block]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set run_x [expr {abs($x1 - $x0)}]
  set net $source
  set buffers {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($length) * ($index - 1) / $count}]
    if {$along <= $run_x} {
      set x [expr {int($x0 + ($x1 >= $x0 ? 1 : -1) * $along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {int($y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run_x))}]
    }
    set buffer [clock_repeater ${name}_$index $master $net $x $y]
    set net [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
  }
  return $buffers
}

proc remove_chain {buffers} {
  set nets {}
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# the net of root's tree whose arrival plus a chain to (x, y) at stage_delay per step
# comes closest to target; returns net, arrival, driver location and stage count
proc chain_source {root x y step stage_delay target {span {}}} {
  set best ""
  foreach candidate [tree_nets_near $root $x $y Inf $span] {
    lassign $candidate net_name arrival distance driver_x driver_y
    set stages [expr {max(1, int(ceil(double($distance) / $step))) + 1}]
    set error [expr {abs($arrival + $stages * $stage_delay - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best [list [[ord::get_db_block] findNet $net_name] $arrival $driver_x $driver_y $stages]
      set best_error $error
    }
  }
  return $best
}

proc hang_macro_clocks {entries insertion prefix report_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffer_delay 35.0
  set tolerance 20.0
  set reach 150
  set chain_step 100
  set stage_delay 50.0
  set leaves [leaf_buffers]
  set span [column_span]
  set report [open $::env(REPORTS_DIR)/$report_name w]

  # one target a clock: its registers' median arrival less the sink's own insertion
  set targets {}
  foreach entry $entries {
    set root [lindex $entry 2]
    if {![dict exists $targets $root]} {
      lassign [register_median $root] median count
      dict set targets $root [expr {$median - $insertion}]
      puts $report "$root registers: median clock arrival [format %.1f $median] ps over $count; insertion behind the pin [format %.1f $insertion] ps; target at the pins [format %.1f [dict get $targets $root]] ps"
    }
  }

  set count 0
  set hung {}
  foreach entry $entries {
    lassign $entry inst_name pin_name root others
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set target [dict get $targets $root]
    set leaf [lindex [nearest_leaf $leaves $root $x $y] 0]
    # a feed from across the tile column would bring a wire round through a channel
    set candidates [nets_on_side [tile_feed_nets $leaf] $span [column_side $span $x]]
    if {![llength $candidates]} {
      set candidates [tile_feed_nets $leaf]
    }
    lassign [closest_feed $candidates $buffer_delay $target] net_name arrival
    set buffer [clock_buffer ${prefix}_[incr count] [$leaf getMaster] [$block findNet $net_name] $iterm]
    foreach other $others {
      [[$block findInst $other] findITerm $pin_name] connect [[$buffer findITerm Y] getNet]
    }
    lappend hung [list $inst_name/$pin_name $buffer $x $y $net_name $arrival $root]
  }
  estimate_parasitics -placement

  set lines {}
  set moved {}
  foreach item $hung {
    lassign $item pin_name buffer x y net_name feed_arrival root
    set target [dict get $targets $root]
    set arrival [clock_arrival $pin_name]
    set line "$pin_name from $net_name (arrival [format %.1f $feed_arrival] ps): [format %.1f $arrival] ps"
    set error [expr {abs($arrival - $target)}]
    if {$error > $tolerance} {
      # wire delay per database unit of the first choice
      set per_unit 0.0
      set driver [net_driver [$block findNet $net_name]]
      if {$driver ne ""} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {max(abs($driver_x - $x) + abs($driver_y - $y), $units)}]
        set per_unit [expr {max(0.0, ($arrival - $feed_arrival - $buffer_delay) / $distance)}]
      }
      set best ""
      foreach candidate [tree_nets_near $root $x $y [expr {$reach * $units}] $span] {
        lassign $candidate candidate_net candidate_arrival candidate_distance
        set predicted [expr {$candidate_arrival + $buffer_delay + $per_unit * $candidate_distance}]
        if {abs($predicted - $target) < $error - 5.0 && ($best eq "" || abs($predicted - $target) < $best_error)} {
          set best $candidate
          set best_error [expr {abs($predicted - $target)}]
          set best_predicted $predicted
        }
      }
      if {$best ne ""} {
        lassign $best net_name feed_arrival
        feed_from $buffer [$block findNet $net_name] $x $y
        append line "; fed again from $net_name (arrival [format %.1f $feed_arrival] ps, [format %.1f $best_predicted] ps predicted at the pin)"
        lappend moved [list $pin_name $buffer [lindex $item 4] $error $root $x $y]
      } else {
        append line "; no tree net within $reach um promises better"
      }
    }
    lappend lines [list $pin_name $line $root]
  }
  # the prediction reads the wire delay of another net, and can miss by more than it gains
  # (an SRAM was moved from 24 ps early to 104 ps early): a sink that lands further off its
  # target than before goes back to its first choice
  if {[llength $moved]} {
    estimate_parasitics -placement
    set reverted 0
    foreach item $moved {
      lassign $item pin_name buffer first_net first_error root x y
      set error [expr {abs([clock_arrival $pin_name] - [dict get $targets $root])}]
      if {$error > $first_error} {
        feed_from $buffer [$block findNet $first_net] $x $y
        set index [lsearch -exact -index 0 $lines $pin_name]
        set entry [lindex $lines $index]
        lset lines $index 1 "[lindex $entry 1]; [format %.1f $error] ps off there, so fed from $first_net again"
        incr reverted
      }
    }
    if {$reverted} {
      estimate_parasitics -placement
    }
  }

  # a sink still late gets a chain of buffers from an earlier tree net, sized first at
  # stage_delay per step and then once more at the delay per stage that it showed
  set step [expr {$chain_step * $units}]
  set chained {}
  foreach item $hung entry $lines {
    lassign $item pin_name buffer x y net_name feed_arrival root
    lassign $entry pin_name line
    set target [dict get $targets $root]
    set arrival [clock_arrival $pin_name]
    if {$arrival - $target > $tolerance} {
      set chain_name [string map {/ _ \\ {} [ {} ] {}} $pin_name]_chain
      lassign [chain_source $root $x $y $step $stage_delay $target $span] source source_arrival source_x source_y stages
      set chain [repeater_chain $chain_name [$buffer getMaster] $source $source_x $source_y $x $y $step]
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [[[lindex $chain end] findITerm Y] getNet]
      $buffer setLocation $x $y
      lappend chained [list $pin_name $buffer $x $y $chain $source_arrival $stages $chain_name $root]
    }
  }
  if {[llength $chained]} {
    estimate_parasitics -placement
    set again {}
    foreach item $chained {
      lassign $item pin_name buffer x y chain source_arrival stages chain_name root
      set target [dict get $targets $root]
      set arrival [clock_arrival $pin_name]
      if {abs($arrival - $target) > $tolerance} {
        set measured [expr {($arrival - $source_arrival) / $stages}]
        [$buffer findITerm A] disconnect
        remove_chain $chain
        lassign [chain_source $root $x $y $step $measured $target $span] source source_arrival source_x source_y stages
        set chain [repeater_chain $chain_name [$buffer getMaster] $source $source_x $source_y $x $y $step]
        [$buffer findITerm A] connect [[[lindex $chain end] findITerm Y] getNet]
        lappend again $pin_name
      }
    }
    if {[llength $again]} {
      estimate_parasitics -placement
    }
  }
  set chained_pins [lmap item $chained {lindex $item 0}]

  foreach item $lines {
    lassign $item pin_name line root
    set target [dict get $targets $root]
    set arrival [clock_arrival $pin_name]
    if {$pin_name in $chained_pins} {
      append line "; fed through a chain of buffers from an earlier tree net"
    }
    puts $report "$line; now [format %.1f $arrival] ps at the pin, [format %+.1f [expr {$arrival - $target}]] ps from the target"
  }
  close $report
}

proc hang_tiles {} {
  hang_macro_clocks $::tile_clock_pins [tile_insertion] tile_clock_buffer 4_tile_clocks.rpt
}

# an SRAM is clocked with the registers around it: no insertion behind its pin
proc hang_srams {} {
  hang_macro_clocks $::sram_clock_pins 0.0 sram_clock_buffer 4_sram_clocks.rpt
}

# port registers by clock in groups of at most 24 within 20 um, each group on one buffer and
# judged at the member nearest its centre
proc hang_port_registers {} {
  set block [ord::get_db_block]
  set span [expr {20 * [$block getDbUnitsPerMicron]}]
  set by_root {}
  foreach entry $::port_register_pins {
    lassign $entry inst_name pin_name root
    lassign [[$block findInst $inst_name] getLocation] x y
    dict lappend by_root $root [list $x $y $inst_name]
  }
  set entries {}
  dict for {root items} $by_root {
    foreach group [split_by_place $items 24 $span] {
      set center_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set names [lmap item [lsort -integer -index 3 [lmap item $group {
        list {*}$item [expr {abs([lindex $item 0] - $center_x) + abs([lindex $item 1] - $center_y)}]
      }]] {lindex $item 2}]
      lappend entries [list [lindex $names 0] CLK $root [lrange $names 1 end]]
    }
  }
  hang_macro_clocks $entries 0.0 port_clock_buffer 4_port_clocks.rpt
}

# Sign-off allows no pin more than 32 loads, and the hung sinks and the gate copies' buffers
# land on the tree's nets after it is built (one last-level net drove 62 on the routed top).
# A clock buffer with more loads than limit gets copies beside it on the same input, each
# taking a group of its loads split by place.
proc split_wide_clock_nets {limit} {
  set block [ord::get_db_block]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [net_loads $net]] > $limit} {
      lappend wide $net
    }
  }
  set copies 0
  foreach net $wide {
    set buffer [[net_driver $net] getInst]
    set input_net [[$buffer findITerm A] getNet]
    set items {}
    foreach iterm [net_loads $net] {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $x $y $iterm]
    }
    set groups [split_by_place $items $limit [expr {1 << 40}]]
    lassign [$buffer getLocation] x y
    set number 0
    foreach group [lrange $groups 1 end] {
      set copy [clock_repeater [$buffer getName]_split[incr number] [$buffer getMaster] $input_net $x $y]
      set copy_net [[$copy findITerm Y] getNet]
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
  }
  puts "clock nets: [llength $wide] nets over $limit loads split with $copies copies of their buffers"
}

# Each gate copy's buffer hangs on the net above its leaf buffer, wherever that net's driver
# stands. On the routed top one such net ran 90 um from its driver to its loads, and the
# registers behind the copies on it came up to 150 ps after the median; on the tree before
# this step a scan link into one such register missed hold by 36 ps at the fast corner,
# its capture clock 115 ps after its launch clock. A copy whose registers come more
# than tolerance ps off their clock's median arrival is fed again from the tree net, among
# those whose driver stands within reach um of the copy, whose arrival plus the delay of
# the copy's buffer and the copy (as measured) and the wire to the copy (at the delay per
# um that its first feed showed) comes closest to the median. A net takes at most
# per_net such moves, and a copy that then lands further off than before goes back.
proc refeed_clock_gates {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tolerance 25.0
  set reach [expr {40 * $units}]
  set per_net 4

  # the tree builder's buffers: output net, arrival there and place
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend buffers [list [$output getName] [clock_arrival [$inst getName]/Y] $x $y]
  }

  set medians {}
  set moves {}
  set added {}
  set checked 0
  foreach inst [$block getInsts] {
    if {![string match clock_gate_buffer_* [$inst getName]]} {
      continue
    }
    set feed [[$inst findITerm A] getNet]
    set copy [[lindex [net_loads [[$inst findITerm Y] getNet]] 0] getInst]
    if {[$copy findITerm GCLK] eq "NULL"} {
      error "clock gates: [$inst getName] drives [$copy getName], not a gate copy"
    }
    set register [lindex [net_loads [[$copy findITerm GCLK] getNet]] 0]
    if {$register eq ""} {
      continue
    }
    set root [lindex [clock_path [$inst findITerm A]] end]
    if {![dict exists $medians $root]} {
      dict set medians $root [lindex [register_median $root] 0]
    }
    set median [dict get $medians $root]
    set register_pin [pin_name $register]
    set arrival [clock_arrival $register_pin]
    incr checked
    set error [expr {$arrival - $median}]
    if {abs($error) <= $tolerance} {
      continue
    }
    set driver [net_driver $feed]
    if {$driver eq ""} {
      continue
    }
    # the wire from the copy's buffer, beside the feed's driver, to the copy
    lassign [$copy getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {max(abs($driver_x - $x) + abs($driver_y - $y), $units)}]
    set wire [expr {[clock_arrival [$copy getName]/CLK] - [clock_arrival [$inst getName]/Y]}]
    set per_unit [expr {max(0.0, $wire / $distance)}]
    set own [expr {$arrival - [clock_arrival [$inst getName]/A] - $wire}]
    set best ""
    foreach candidate $buffers {
      lassign $candidate net_name candidate_arrival candidate_x candidate_y
      set candidate_distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$candidate_distance > $reach || $net_name eq [$feed getName]} {
        continue
      }
      if {[dict exists $added $net_name] && [dict get $added $net_name] >= $per_net} {
        continue
      }
      # the tree's net names end with their clock's
      if {![string match *_$root $net_name]} {
        continue
      }
      set predicted [expr {$candidate_arrival + $per_unit * $candidate_distance + $own - $median}]
      if {abs($predicted) < abs($error) - 5.0 && ($best eq "" || abs($predicted) < abs($best_predicted))} {
        set best $net_name
        set best_predicted $predicted
      }
    }
    if {$best ne ""} {
      dict incr added $best
      feed_from $inst [$block findNet $best] $x $y
      lappend moves [list [$inst getName] [$feed getName] $register_pin $root $error $best $best_predicted $x $y]
    }
  }
  estimate_parasitics -placement

  set report [open $::env(REPORTS_DIR)/4_clock_gates.rpt a]
  set reverted 0
  foreach move $moves {
    lassign $move name first register_pin root error best predicted x y
    set now [expr {[clock_arrival $register_pin] - [dict get $medians $root]}]
    if {abs($now) > abs($error)} {
      feed_from [$block findInst $name] [$block findNet $first] $x $y
      incr reverted
      puts $report "$name: [format %+.1f $error] ps from the median on $first; on $best [format %+.1f $now] ps ([format %+.1f $predicted] predicted), so back on $first"
    } else {
      puts $report "$name: [format %+.1f $error] ps from the median on $first; on $best [format %+.1f $now] ps ([format %+.1f $predicted] predicted)"
    }
  }
  if {$reverted} {
    estimate_parasitics -placement
  }
  puts $report "gate copies: $checked checked against their clock's median, [llength $moves] fed again, $reverted of them back on their first feed"
  close $report
  puts "clock gates: [llength $moves] of $checked copies fed again, $reverted back on their first feed"
}


# ---- the tile column
#
# The tiles block M1 to M6 over the whole column, and the top routes no higher than M7,
# whose tracks run along the column, so a wire across the column has to go round through
# a channel between two tiles. The tree builder and the placement estimate take such a
# wire as straight: on the global route of the tree before this step, a last-level net
# driven from west of the column with its loads east of it ran 432 um through a channel
# for 90 um of distance, and its gate copies were clocked 289 ps after its driver at the
# fast corner. Each clock net whose loads lie across the column from its driver gets a
# buffer beside its driver and one at the far mouth of the channel nearest its path, so
# that the crossing is a wire of the length that the estimate sees. The far buffer drives
# the far loads.

# the column's x extent and the channels across it, as {xmin xmax {{ylow yhigh} ...}}
# in database units, or {} with no tile
proc column_span {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "compositor_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    return {}
  }
  set core [$block getCoreArea]
  set xmin [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set xmax [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set channels {}
  set low [$core yMin]
  foreach box [lsort -integer -index 1 $boxes] {
    if {[lindex $box 1] - $low > [$block getDbUnitsPerMicron]} {
      lappend channels [list $low [lindex $box 1]]
    }
    set low [lindex $box 3]
  }
  if {[$core yMax] - $low > [$block getDbUnitsPerMicron]} {
    lappend channels [list $low [$core yMax]]
  }
  return [list $xmin $xmax $channels]
}

# west or east of the column's middle line; a tile's own pins count by the same line
proc column_side {span x} {
  if {![llength $span]} {
    return west
  }
  lassign $span xmin xmax
  return [expr {2 * $x < $xmin + $xmax ? "west" : "east"}]
}

# the candidates {net_name arrival ...} whose net's driver stands on the given side
proc nets_on_side {candidates span side} {
  set block [ord::get_db_block]
  set kept {}
  foreach candidate $candidates {
    set driver [net_driver [$block findNet [lindex $candidate 0]]]
    if {$driver ne "" && [column_side $span [lindex [$driver getAvgXY] 1]] eq $side} {
      lappend kept $candidate
    }
  }
  return $kept
}

proc bridge_column_crossings {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set span [column_span]
  if {![llength $span]} {
    return
  }
  lassign $span xmin xmax channels
  if {![llength $channels]} {
    error "column crossings: no channel across the tile column"
  }
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set report [open $::env(REPORTS_DIR)/4_column_crossings.rpt w]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set side [column_side $span $driver_x]
    set far {}
    foreach iterm [net_loads $net] {
      lassign [$iterm getAvgXY] found x y
      if {[column_side $span $x] ne $side} {
        lappend far [list $x $y $iterm]
      }
    }
    if {[llength $far]} {
      lappend crossing [list $net $driver $driver_x $driver_y $side $far]
    }
  }

  set count 0
  set bridges {}
  set lines {}
  foreach item $crossing {
    lassign $item net driver driver_x driver_y side far
    set far_y [expr {round(double([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]]) / [llength $far])}]
    # the far loads' mean arrival as the tree gave it, before the bridge
    set mean_before [far_arrival $far]
    set best ""
    foreach channel $channels {
      set center [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
      set cost [expr {abs($driver_y - $center) + abs($center - $far_y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $center
        set best_cost $cost
      }
    }
    set near_x [expr {$side eq "west" ? $xmin - 3 * $units : $xmax + $units}]
    set far_x [expr {$side eq "west" ? $xmax + $units : $xmin - 3 * $units}]
    set name column_bridge_[incr count]
    set first [clock_repeater ${name}_near $master $net {*}[driver_place $net $near_x $best]]
    set last [clock_repeater ${name}_far $master [[$first findITerm Y] getNet] $far_x $best]
    set far_net [[$last findITerm Y] getNet]
    foreach load $far {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $far_net
    }
    lappend bridges [list $name $first $far $mean_before [$net getName] $near_x $best]
    puts $report "[$net getName]: driver [[$driver getInst] getName] on the $side side, [llength $far] loads across, through the channel at y [format %.1f [expr {double($best) / $units}]] um"
  }
  estimate_parasitics -placement

  # the bridge's first buffer is fed from the net, or from one above it on the same side,
  # whose arrival brings the far loads back nearest their arrival before the bridge; a
  # move that lands them further off goes back
  set moves {}
  foreach bridge $bridges {
    lassign $bridge name first far mean_before net_name near_x near_y
    set input [$first findITerm A]
    set mean_now [far_arrival $far]
    set feed_arrival [clock_arrival [pin_name [net_driver [$input getNet]]]]
    set own [expr {$mean_now - $feed_arrival}]
    set side [column_side $span [lindex [$first getLocation] 0]]
    set candidates [nets_on_side [tile_feed_nets $first] $span $side]
    lassign [closest_feed $candidates $own $mean_before] best_net best_arrival
    set line "$name: far loads at [format %.1f $mean_before] ps before the bridge, [format %.1f $mean_now] ps after it"
    if {$best_net ne "" && $best_net ne $net_name} {
      feed_from $first [$block findNet $best_net] $near_x $near_y
      append line "; fed from $best_net instead ([format %.1f [expr {$best_arrival + $own}]] ps predicted)"
      lappend moves [list $name $first $far $net_name $mean_before $mean_now $near_x $near_y]
    }
    lappend lines $line
  }
  set reverted 0
  if {[llength $moves]} {
    estimate_parasitics -placement
    foreach move $moves {
      lassign $move name first far net_name mean_before mean_now near_x near_y
      set moved_to [far_arrival $far]
      if {abs($moved_to - $mean_before) > abs($mean_now - $mean_before)} {
        feed_from $first [$block findNet $net_name] $near_x $near_y
        lappend lines "$name: [format %.1f $moved_to] ps on the earlier net, so fed from $net_name again"
        incr reverted
      }
    }
    if {$reverted} {
      estimate_parasitics -placement
    }
  }
  foreach line $lines {
    puts $report $line
  }
  puts $report "[llength $bridges] clock nets bridged across the column, [llength $moves] fed from an earlier net, $reverted of them back"
  close $report
  puts "column crossings: [llength $bridges] clock nets bridged, [llength $moves] fed from an earlier net, $reverted back"
}

# the mean clock arrival at a list of {x y iterm} loads
proc far_arrival {loads} {
  set arrivals [lmap load $loads {clock_arrival [pin_name [lindex $load 2]]}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
