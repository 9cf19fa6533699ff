source [file join [file dirname [info script]] edge_pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set middle [expr {($core_bottom + $core_top) / 2}]
set channel $::env(TOP_CHANNEL)

proc size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_with_halo {name x y orientation} {
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

lassign [size compositor_tile] tile_width tile_height
lassign [size fakeram_256x128] bank_width bank_height
set fifo_height [lindex [size fakeregfile_64x64] 1]
set composite_height [lindex [size fakeregfile_128x64] 1]
set pitch [expr {$tile_height + $channel}]

# columns, west to east
set west_bank_x [expr {$core_left + $::env(TOP_WEST_STRIP)}]
set east_bank_x [expr {$west_bank_x + $bank_width + $::env(TOP_BANK_CHANNEL)}]
set tile_x [expr {$east_bank_x + $bank_width + $::env(TOP_TRUNK_STRIP)}]
set composite_x [expr {$tile_x + $tile_width + $channel}]

# tile column, lane 0 at the top, all R0
set row 0
foreach name [instances_of compositor_tile] {
  set tile_y($row) [expr {$core_top - $channel - $tile_height - $row * $pitch}]
  place_with_halo $name $tile_x $tile_y($row) R0
  incr row
}

# layer buffers: one column a slot, each bank level with a tile, pins facing the channel between the columns
set banks [instances_of fakeram_256x128]
for {set i 0} {$i < [llength $banks]} {incr i} {
  set row [expr {$i % 8}]
  set y [expr {$tile_y($row) + ($tile_height - $bank_height) / 2}]
  if {$i < 8} {
    place_with_halo [lindex $banks $i] $west_bank_x $y MY
  } else {
    place_with_halo [lindex $banks $i] $east_bank_x $y R0
  }
}

# input FIFO at the west edge, centred, pins facing east, two rows apart beyond their halos
set fifos [instances_of fakeregfile_64x64]
set fifo_pitch [expr {$fifo_height + 2 * $::env(MACRO_ROWS_HALO_Y) + 0.54}]
set fifo_bottom [expr {$middle - [llength $fifos] * $fifo_pitch / 2}]
for {set i 0} {$i < [llength $fifos]} {incr i} {
  place_with_halo [lindex $fifos $i] $core_left [expr {$fifo_bottom + $i * $fifo_pitch}] MY
}

# composite store in the east strip, each beside its tile, pins facing west
set row 0
foreach name [instances_of fakeregfile_128x64] {
  place_with_halo $name $composite_x [expr {$tile_y($row) + ($tile_height - $composite_height) / 2}] R0
  incr row
}

# pins: the input stream and core_clk at mid-height of the west edge, the output stream at mid-height of the east edge
set slots [edge_slots {M4 M6} [$core yMin] [$core yMax]]
set clock_slot [slots_near $slots [expr {round($middle * $dbu)}] 1]
place_on_edge core_clk $clock_slot west
set slots [lsearch -all -inline -not -exact $slots [lindex $clock_slot 0]]

set west [concat [port_names fabric_clk] [port_names fabric_rst_n] [port_names core_rst_n] [port_names in_*] [port_names scan_en] [port_names scan_in*]]
set east [concat [port_names out_*] [port_names scan_out*]]
place_on_edge $west [slots_near $slots [expr {round($middle * $dbu)}] [expr {2 * [llength $west]}]] west
place_on_edge $east [slots_near $slots [expr {round($middle * $dbu)}] [expr {2 * [llength $east]}]] east
