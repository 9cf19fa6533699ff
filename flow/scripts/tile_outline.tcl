source [file join [file dirname [info script]] scan_cells.tcl]

# cell area after the scan swap
# the outline is fixed here, before the swap, so each plain flop counts at its scan twin's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_master $master]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
# the die is height = aspect x width, and the core inside a margin holds the cells at the utilization
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set aspect $::env(TILE_ASPECT)
set margin $::env(TILE_MARGIN)
set core_area [expr {$cell_area / ($::env(TILE_UTILIZATION) / 100.0)}]
set linear_term [expr {2.0 * $margin * (1.0 + $aspect)}]
set die_width [expr {($linear_term + sqrt($linear_term * $linear_term - 4.0 * $aspect * (4.0 * $margin * $margin - $core_area))) / (2.0 * $aspect)}]

set core_width [expr {ceil(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set core_height [expr {round(($aspect * $die_width - 2.0 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]

# an outline fixed at RTL freeze overrides the one sized from the area, so that a later change
# of the cell area moves the utilization and leaves the top's floorplan as it is
if {[info exists ::env(TILE_DIE)] && $::env(TILE_DIE) ne ""} {
  lassign $::env(TILE_DIE) die_width die_height
  set core_width [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$die_height - 2.0 * $margin}]
  foreach {length step} [list $core_width $site_width $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
      error "tile_outline: TILE_DIE $::env(TILE_DIE) leaves a core of $core_width x $core_height um, off the site grid"
    }
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "tile outline %.3f x %.3f um for %.1f um2 of cells after scan, %.1f%% of the core" \
  $die_width $die_height $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
