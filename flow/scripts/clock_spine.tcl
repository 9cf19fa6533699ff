source [file join [file dirname [info script]] clock_nets.tcl]

# a clock buffer placed at (x, y), fed from net input, driving a new clock net name_net
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# items {x y ...} cut into exactly parts groups of at most limit items, halving along the
# longer side of their box and sharing the items between the halves in proportion to their parts
proc split_by_count {items parts limit} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set count [llength $sorted]
  set first_parts [expr {$parts / 2}]
  set second_parts [expr {$parts - $first_parts}]
  set first_count [expr {round(double($count) * $first_parts / $parts)}]
  set first_count [expr {max($count - $limit * $second_parts, min($limit * $first_parts, $first_count))}]
  return [concat [split_by_count [lrange $sorted 0 [expr {$first_count - 1}]] $first_parts $limit] \
                 [split_by_count [lrange $sorted $first_count end] $second_parts $limit]]
}

# The tile's insertion delay at the slow corner, from its Liberty view: the mean of the early
# and late clock tree paths, since paths into the tile are captured on the early one and paths
# out of it launched on the late one. A view written before the tile's own tree has an early
# path of 0 and no insertion to balance against, so the step stops on it.
proc tile_insertion {} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match *compositor_tile_slow.lib $file]} {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    set values {}
    foreach kind {min max} {
      if {![regexp $kind$pattern $text -> value]} {
        error "clock spine: no ${kind}_clock_tree_path in $file"
      }
      lappend values $value
    }
    lassign $values early late
    if {$early == 0.0} {
      error "clock spine: $file has no clock tree (early clock tree path 0, late [format %.1f $late] ps), write the tile's views from its clock tree step or later"
    }
    return [expr {($early + $late) / 2.0}]
  }
  error "clock spine: no slow Liberty view of the tile in SLOW_LIB_FILES"
}

# tile rows from north to south, each {tile centre_y crossing_y}; the east half of a row is
# reached through the channel below its tile, at crossing_y
proc tile_rows {} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "compositor_tile"} {
      lappend tiles [list $inst [[$inst getBBox] yMin]]
    }
  }
  if {![llength $tiles]} {
    error "clock spine: no tile placed"
  }
  set tiles [lsort -integer -decreasing -index 1 $tiles]
  set rows {}
  for {set row 0} {$row < [llength $tiles]} {incr row} {
    set box [[lindex $tiles $row 0] getBBox]
    if {$row + 1 < [llength $tiles]} {
      set floor [[[lindex $tiles [expr {$row + 1}] 0] getBBox] yMax]
    } else {
      set floor [[$block getCoreArea] yMin]
    }
    lappend rows [list [lindex $tiles $row 0] [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box yMin] + $floor) / 2}]]
  }
  return $rows
}

proc nearest_row {y} {
  set best 0
  for {set row 1} {$row < [llength $::spine_rows]} {incr row} {
    if {abs([lindex $::spine_rows $row 1] - $y) < abs([lindex $::spine_rows $best 1] - $y)} {
      set best $row
    }
  }
  return $best
}

# the branch a sink at (x, y) belongs to: a tile row and a side of the column on core_clk,
# the west edge on fabric_clk
proc branch_key {clock x y} {
  if {$clock ne "core_clk"} {
    return west
  }
  return [list [nearest_row $y] [expr {$x < $::column_middle ? "west" : "east"}]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# sinks of a clock's port net by branch: {key {registers iterms srams iterms tiles iterms gates {{gate fence} {{x y iterm} ...}}}},
# where fence names the region group of the gated registers, empty outside any
proc clock_sinks {clock net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "compositor_tile"} {
      set kind tiles
    } elseif {[$master isBlock]} {
      set kind srams
    } elseif {[string match ICG* [$master getName]]} {
      foreach gated [net_loads [[$inst findITerm GCLK] getNet]] {
        set register [$gated getInst]
        if {[[$register getMaster] isBlock] || [string match ICG* [[$register getMaster] getName]]} {
          error "clock spine: [$inst getName] clocks [$register getName], only registers are handled behind a gate"
        }
        lassign [$register getLocation] x y
        set fence [$register getGroup]
        set fence [expr {$fence eq "NULL" ? "" : [$fence getName]}]
        lappend gated_by([list [branch_key $clock $x $y] [list [$inst getName] $fence]]) [list $x $y $gated]
      }
      continue
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      error "clock spine: $clock drives [$inst getName] ([$master getName]) before the tree"
    } else {
      set kind registers
    }
    lappend pins_by([list [branch_key $clock {*}[pin_location $iterm]] $kind]) $iterm
  }

  set sinks {}
  foreach name [array names pins_by] {
    dict set sinks {*}$name $pins_by($name)
  }
  foreach name [array names gated_by] {
    lassign $name key gate
    dict set sinks $key gates $gate $gated_by($name)
  }
  return $sinks
}

# a branch: its root buffer, its clock, what it drives, the pins whose median arrival
# stands for it, the insertion delay behind them and the shared chains above it, row first
proc add_branch {buffer clock kind pins insertion shared} {
  lappend ::clock_branches [dict create buffer [$buffer getName] clock $clock kind $kind \
    feed [[[$buffer findITerm A] getNet] getName] pins $pins insertion $insertion shared $shared]
}

# a buffer that a whole row or side hangs on, padded once for all of its branches
proc add_chain {name buffer} {
  dict set ::clock_chains $name [dict create buffer [$buffer getName] feed [[[$buffer findITerm A] getNet] getName]]
}

# Each gate's registers are split by branch and fence, and then by place into exactly
# ceil(n / 24) groups, the number of copies that the RTL sizes each enable for. Each group gets
# a copy of the gate at its centre (the gate itself for its first group), so that every gated
# clock net is short and the copies are sinks of the tree. A copy joins its registers' fence
# group, so that the legalizer keeps it beside them.
proc copy_clock_gates {key gates} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set copies {}
  set gated_pins {}
  foreach gate_key [lsort [dict keys $gates]] {
    set gate_name [lindex $gate_key 0]
    set gate [$block findInst $gate_name]
    set items [dict get $gates $gate_key]
    foreach group [split_by_count $items [expr {([llength $items] + 23) / 24}] 24] {
      set count [llength $group]
      set master [$db findMaster [expr {$count > 12 ? "ICGx8DC_ASAP7_75t_R" : "ICGx4_ASAP7_75t_R"}]]
      dict incr ::gate_copy_count $gate_name
      set number [dict get $::gate_copy_count $gate_name]
      if {$number == 1} {
        set copy $gate
        $copy swapMaster $master
        [$copy findITerm CLK] disconnect
        set gated [[$copy findITerm GCLK] getNet]
      } else {
        set copy [odb::dbInst_create $block $master ${gate_name}_copy$number]
        foreach iterm [input_pins $gate] {
          set pin_name [[$iterm getMTerm] getName]
          if {$pin_name ne "CLK" && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $pin_name] connect [$iterm getNet]
          }
        }
        set gated [odb::dbNet_create $block ${gate_name}_copy${number}_clk]
        $gated setSigType CLOCK
        [$copy findITerm GCLK] connect $gated
      }
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        incr sum_x $x
        incr sum_y $y
        if {[$iterm getNet] ne $gated} {
          move_pins [list $iterm] $gated
        }
        lappend gated_pins [pin_name $iterm]
      }
      $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $copy setPlacementStatus PLACED
      set fence [[[lindex $group 0 2] getInst] getGroup]
      if {[$copy getGroup] ne $fence} {
        if {[$copy getGroup] ne "NULL"} {
          [$copy getGroup] removeInst $copy
        }
        if {$fence ne "NULL"} {
          $fence addInst $copy
        }
      }
      lappend copies [$copy findITerm CLK]
    }
  }
  return [list $copies $gated_pins]
}

# the branches of one tap: a tree each for the registers and for the gate copies, and a
# buffer of its own for every SRAM and tile clock pin, fed from net tap at (x, y) below the
# shared chains, the tile's from net tile_tap above them
proc build_branches {clock key tap tile_tap shared x y sinks} {
  set db [ord::get_db]
  set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
  set name clock_branch_[join [concat $clock $key] _]

  if {[dict exists $sinks registers]} {
    set pins [dict get $sinks registers]
    set buffer [clock_buffer ${name}_registers $buffer_master $tap $x $y]
    set net [[$buffer findITerm Y] getNet]
    move_pins $pins $net
    lappend ::clock_tree_nets [$net getName]
    add_branch $buffer $clock registers [lmap pin $pins {pin_name $pin}] 0.0 $shared
  }

  if {[dict exists $sinks gates]} {
    lassign [copy_clock_gates $key [dict get $sinks gates]] copies gated_pins
    set buffer [clock_buffer ${name}_gates $buffer_master $tap $x $y]
    set net [[$buffer findITerm Y] getNet]
    move_pins $copies $net
    lappend ::clock_tree_nets [$net getName]
    add_branch $buffer $clock gates $gated_pins 0.0 $shared
  }

  # an SRAM pin's buffer stands at the pin, since its 25 fF behind a wire of 100 um from the
  # tap gave 310 ps of slew at every corner
  if {[dict exists $sinks srams]} {
    foreach pin [dict get $sinks srams] {
      set buffer [clock_buffer ${name}_[string map {\\ {} . _ / _ [ _ ] _} [pin_name $pin]] $buffer_master $tap {*}[pin_location $pin]]
      move_pins [list $pin] [[$buffer findITerm Y] getNet]
      add_branch $buffer $clock sram [list [pin_name $pin]] 0.0 $shared
    }
  }

  # the placed tile's view puts over a picofarad on its clock pin
  if {[dict exists $sinks tiles]} {
    foreach pin [dict get $sinks tiles] {
      set buffer [clock_buffer ${name}_tile [$db findMaster BUFx24_ASAP7_75t_L] $tile_tap $x $y]
      move_pins [list $pin] [[$buffer findITerm Y] getNet]
      add_branch $buffer $clock tile [list [pin_name $pin]] $::tile_insertion {}
    }
  }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spine_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::clock_branches {}
set ::clock_chains {}
set ::clock_tree_nets {}
set ::gate_copy_count {}
set ::tile_insertion [tile_insertion]
puts "clock spine: tile insertion delay [format %.1f $::tile_insertion] ps at the slow corner"

# column and trunk strip
set ::spine_rows [tile_rows]
set column_west Inf
set column_east -Inf
foreach row $::spine_rows {
  set box [[lindex $row 0] getBBox]
  set column_west [expr {min($column_west, [$box xMin])}]
  set column_east [expr {max($column_east, [$box xMax])}]
}
set ::column_middle [expr {($column_west + $column_east) / 2}]
set bank_edge [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] <= $column_west} {
    set bank_edge [expr {max($bank_edge, [[$inst getBBox] xMax])}]
  }
}
set trunk_x [expr {($bank_edge + $column_west) / 2}]

# sinks, before any net changes
set core_port [$block findBTerm core_clk]
set fabric_port [$block findBTerm fabric_clk]
set core_sinks [clock_sinks core_clk [$core_port getNet]]
set fabric_sinks [clock_sinks fabric_clk [$fabric_port getNet]]

# feed from the port to the middle of the trunk strip, a repeater at most every 80 um
set port_box [$core_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set middle_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set stages [expr {int(ceil(double($trunk_x - $port_x) / (80 * $units)))}]
set net [$core_port getNet]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$port_x + ($trunk_x - $port_x) * $stage / $stages}]
  set net [[[clock_buffer clock_feed_$stage $spine_master $net $x $middle_y] findITerm Y] getNet]
}
set middle $net

# spine north and south from the middle, one buffer at each tile row
set north {}
set south {}
for {set row 0} {$row < [llength $::spine_rows]} {incr row} {
  if {[lindex $::spine_rows $row 1] > $middle_y} {
    set north [linsert $north 0 $row]
  } else {
    lappend south $row
  }
}
foreach direction [list $north $south] {
  set net $middle
  foreach row $direction {
    set net [[[clock_buffer clock_spine_$row $spine_master $net $trunk_x [lindex $::spine_rows $row 1]] findITerm Y] getNet]
    set taps($row) $net
  }
}

# A row buffer after each tap feeds every branch of the row but its tile, so that the row's
# common padding stands on the clock path that its branches share and takes no derate
# between them.
foreach row [array names taps] {
  set row_buffer [clock_buffer clock_row_$row $spine_master $taps($row) $trunk_x [lindex $::spine_rows $row 1]]
  set rows($row) [[$row_buffer findITerm Y] getNet]
  add_chain row_$row $row_buffer
}

# taps: the west half of each row from the spine, the east half through a bridge in the channel below the tile
set bridge_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {key sinks} $core_sinks {
  lassign $key row side
  set row_y [lindex $::spine_rows $row 1]
  if {$side eq "west"} {
    build_branches core_clk $key $rows($row) $taps($row) [list row_$row] $trunk_x $row_y $sinks
    continue
  }
  set crossing_y [lindex $::spine_rows $row 2]
  set near [clock_buffer clock_bridge_${row}_near $bridge_master $rows($row) [expr {$column_west - 3 * $units}] $crossing_y]
  set far_x [expr {$column_east + $units}]
  set far [clock_buffer clock_bridge_${row}_far $bridge_master [[$near findITerm Y] getNet] $far_x $crossing_y]
  add_chain east_$row $far
  set east [[$far findITerm Y] getNet]
  build_branches core_clk $key $east $east [list row_$row east_$row] $far_x $crossing_y $sinks
}

# fabric_clk: a local tree at the west edge, its branches beside the input FIFO's column
set fifo_edge [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set fifo_edge [expr {max($fifo_edge, [[$inst getBBox] xMax])}]
  }
}
set fabric_box [$fabric_port getBBox]
set fabric_y [expr {([$fabric_box yMin] + [$fabric_box yMax]) / 2}]
dict for {key sinks} $fabric_sinks {
  build_branches fabric_clk $key [$fabric_port getNet] [$fabric_port getNet] {} [expr {$fifo_edge + 3 * $units}] $fabric_y $sinks
}

set branch_count {}
foreach branch $::clock_branches {
  dict incr branch_count [dict get $branch kind]
}
puts "clock spine: $stages feed, [llength $::spine_rows] spine and [llength $::spine_rows] row buffers, branches $branch_count, [llength $::clock_tree_nets] nets for the tree builder"

# The flow reads CTS_ARGS after this hook: the builder is given the branch nets alone, so that
# it leaves the spine as placed and builds no tree behind a gate copy.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_tree_nets}"

# after the tree, with propagated clocks

# items {x y ...} halved at the median along the longer side of their box until each
# group's box has a half perimeter of at most span
proc split_by_span {items span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [split_by_span [lrange $sorted $half end] $span]]
}

# Clock leaves. The tree builder places a small tree's leaf buffers at the points of its
# H-tree, not among their sinks, and a gate copy stands at the centre of registers that may
# run along a column: on the tree step of make signoff's build of commit 70e4bed, a leaf
# buffer 38 um from its 13 registers and a copy in the middle of a 97 um column gave 80 ps
# of slew at the typical corner against 60. So a net that drives only flip-flop clock pins
# (the tree builder's dummy loads aside), with a pin more than 30 um from its driver, drives
# instead a buffer per group of its pins, each group's box at most 24 um in half perimeter,
# at the group's centre. Every pin of such a net gets the same extra buffer, and the
# branches are balanced after it.
proc repair_clock_leaves {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set reach [expr {30 * $units}]
  set span [expr {24 * $units}]
  set nets 0
  set buffers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
    } elseif {[string match clkbuf_* $name] || [string match clock_branch_* $name]} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [pin_location $output] driver_x driver_y
    set items {}
    set far 0
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      set load_master [$load getMaster]
      if {[string match clkload* [$load getName]]} {
        continue
      }
      if {[$load_master isBlock] || ![$load_master isSequential] || [string match ICG* [$load_master getName]]} {
        set items {}
        break
      }
      lassign [pin_location $iterm] x y
      lappend items [list $x $y $iterm]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        set far 1
      }
    }
    if {!$far || ![llength $items]} {
      continue
    }
    incr nets
    foreach group [split_by_span $items $span] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set count [llength $group]
      set buffer [clock_buffer clock_leaf_$buffers $master $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      move_pins [lmap item $group {lindex $item 2}] [[$buffer findITerm Y] getNet]
      incr buffers
    }
  }
  puts "clock spine: $nets leaf nets reached beyond 30 um of their driver, now through $buffers leaf buffers"
}

# a branch's median clock arrival at the slow corner, plus the insertion behind its pins
proc branch_arrival {branch} {
  set arrivals {}
  # the database escapes brackets in names, and get_pins reads a plain string without the escapes
  foreach pin [get_pins [join [dict get $branch pins]]] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    error "clock spine: no clock arrival under [dict get $branch buffer]"
  }
  set arrivals [lsort -real $arrivals]
  return [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] + [dict get $branch insertion]}]
}

# The latest branch of each clock, tiles aside, which takes no padding: a tile is only ever
# brought forward to it, by its insertion delay.
proc reference_branches {arrivals} {
  set references {}
  set index -1
  foreach branch $::clock_branches arrival $arrivals {
    incr index
    if {[dict get $branch kind] eq "tile"} {
      continue
    }
    set clock [dict get $branch clock]
    if {![dict exists $references $clock] || $arrival > [lindex $arrivals [dict get $references $clock]]} {
      dict set references $clock $index
    }
  }
  return $references
}

# Count buffers between a feed and the buffer name, in place of any before, spread evenly
# along the line from the feed's driver, so that no pad drives the whole wire from the tap.
proc pad_chain {name feed count} {
  set block [ord::get_db_block]
  set root [$block findInst $name]
  for {set index 1} {[set pad [$block findInst ${name}_pad$index]] ne "NULL"} {incr index} {
    set output [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  set net [$block findNet $feed]
  lassign [$root getLocation] end_x end_y
  lassign [$root getLocation] start_x start_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] start_x start_y
    }
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$start_x + ($end_x - $start_x) * $index / ($count + 1)}]
    set y [expr {$start_y + ($end_y - $start_y) * $index / ($count + 1)}]
    set net [[[clock_buffer ${name}_pad$index $master $net $x $y] findITerm Y] getNet]
  }
  set input [$root findITerm A]
  $input disconnect
  $input connect $net
}

# Each branch's total of padding buffers is shared out: a row takes the least that any of its
# branches needs, an east side the least of what its branches still need, and each branch
# keeps the remainder. Returns the shared counts.
proc place_pads {totals} {
  set shares {}
  foreach level {0 1} {
    foreach branch $::clock_branches total $totals {
      set shared [dict get $branch shared]
      set chain [lindex $shared $level]
      if {$chain eq ""} {
        continue
      }
      foreach earlier [lrange $shared 0 [expr {$level - 1}]] {
        set total [expr {$total - [dict get $shares $earlier]}]
      }
      if {![dict exists $shares $chain] || $total < [dict get $shares $chain]} {
        dict set shares $chain $total
      }
    }
  }
  dict for {chain count} $shares {
    pad_chain [dict get $::clock_chains $chain buffer] [dict get $::clock_chains $chain feed] $count
  }
  foreach branch $::clock_branches total $totals {
    foreach chain [dict get $branch shared] {
      set total [expr {$total - [dict get $shares $chain]}]
    }
    pad_chain [dict get $branch buffer] [dict get $branch feed] $total
  }
  return $shares
}

# Every branch of a clock is brought to the arrival of its latest branch by buffers ahead of
# it: the spine's end rows arrive last, and a tile is due its insertion delay before the
# registers. The target is that branch's own arrival in each pass, not the latest of the pass,
# so that a branch that overshoots is cut back instead of holding every other one back with
# it. The delay of a buffer is taken as 20 ps first and then as each branch showed.
proc balance_clock_branches {} {
  repair_clock_leaves
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set first [lmap branch $::clock_branches {branch_arrival $branch}]
  set references [reference_branches $first]
  set arrivals $first
  set counts [lmap branch $::clock_branches {expr 0}]
  set steps [lmap branch $::clock_branches {expr 20.0}]
  set shares {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set next {}
    set worst 0.0
    foreach branch $::clock_branches arrival $arrivals count $counts step $steps {
      set target [lindex $arrivals [dict get $references [dict get $branch clock]]]
      set worst [expr {max($worst, abs($target - $arrival))}]
      lappend next [expr {max(0, $count + round(($target - $arrival) / $step))}]
    }
    puts "clock spine: pass $pass, worst branch [format %.1f $worst] ps from its target"
    if {$next eq $counts} {
      break
    }
    set shares [place_pads $next]
    estimate_parasitics -placement
    set measured [lmap branch $::clock_branches {branch_arrival $branch}]
    set steps [lmap before $arrivals after $measured old $counts new $next step $steps {
      expr {$new != $old && ($after - $before) / ($new - $old) > 5.0 ? ($after - $before) / ($new - $old) : $step}
    }]
    set arrivals $measured
    set counts $next
  }

  set report [open $::env(REPORTS_DIR)/4_clock_branches.rpt w]
  puts $report [format "%-64s %-9s %6s %9s %5s %9s %8s" branch kind pins first pads last target]
  foreach branch $::clock_branches before $first count $counts after $arrivals {
    set target [lindex $arrivals [dict get $references [dict get $branch clock]]]
    puts $report [format "%-64s %-9s %6d %9.1f %5d %9.1f %+8.1f" [dict get $branch buffer] [dict get $branch kind] \
      [llength [dict get $branch pins]] $before $count $after [expr {$after - $target}]]
  }
  dict for {chain count} $shares {
    puts $report "shared pads $chain: $count"
  }
  dict for {clock index} $references {
    puts $report "$clock: target [dict get [lindex $::clock_branches $index] buffer] at [format %.1f [lindex $arrivals $index]] ps (slow corner, median of each branch, tile insertion [format %.1f $::tile_insertion] ps added at tile pins)"
  }
  close $report
  set buffers [tcl::mathop::+ {*}$counts]
  set shared [tcl::mathop::+ 0 {*}[dict values $shares]]
  foreach branch $::clock_branches {
    foreach chain [dict get $branch shared] {
      set buffers [expr {$buffers - [dict get $shares $chain]}]
    }
  }
  puts "clock spine: [llength $::clock_branches] branches balanced with [expr {$buffers + $shared}] buffers, $shared of them shared by a row or side"
}
