# top outline
# eight tiles stack in one column with a channel between them and at both ends;
# west to east: CDC macros and fabric logic, two bank columns across their channel, the trunk, the tiles, the east strip
set db [ord::get_db]
set tile [$db findMaster compositor_tile]
set bank [$db findMaster fakeram_256x128]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set bank_width [expr {double([$bank getWidth]) / $dbu}]

set margin $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)
set core_width [expr {$::env(TOP_WEST_STRIP) + 2 * $bank_width + $::env(TOP_BANK_CHANNEL) + $::env(TOP_TRUNK_STRIP) + $tile_width + $::env(TOP_EAST_STRIP)}]
set core_height [expr {8 * $tile_height + 9 * $channel}]

# rows and sites
foreach library [$db getLibs] {
  if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "top outline %.3f x %.3f um, tile %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]
