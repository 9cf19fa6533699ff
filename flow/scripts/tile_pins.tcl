source [file join [file dirname [info script]] edge_pins.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(TILE_MARGIN) * $dbu)}]
set slots [edge_slots {M4 M6} [expr {[$die yMin] + $margin}] [expr {[$die yMax] - $margin}]]

# core_clk at the middle of the west edge
set clock_slot [slots_near $slots [expr {([$die yMin] + [$die yMax]) / 2}] 1]
place_on_edge core_clk $clock_slot west

# feed_* and the other inputs in one fixed order on the west edge, result_* on the east edge
# feed_comp comes back from the composite store, which stands east of the tile, so it enters the east edge
set west [concat [lsearch -all -inline -not -glob [port_names feed_*] feed_comp*] [port_names lane_id*] [port_names core_rst_n] \
  [port_names scan_en] [port_names scan_in*]]
set east [concat [port_names result_*] [port_names feed_comp*] [port_names scan_out*]]
place_on_edge $west [lsearch -all -inline -not -exact $slots [lindex $clock_slot 0]] west
place_on_edge $east $slots east
