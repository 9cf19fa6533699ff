# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 to M7 for the top's own cells, and the mesh on M8 and M9, fed from the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# the M7 offset puts a strap pair 8.4 um inside each tile's west edge and three more across it,
# which is where the tile's sign-off takes its feed points
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 11.55
# two more pairs on the west edge, over the input FIFO's register files and under the M9 straps:
# the SRAM grid stops at M5, and the first regular pair is 3 to 11 um east of them across thin M6
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.6 -number_of_straps 2
# M8 and M9 carry no signal, so they are nearly covered: a strap of each rail every 5.4 um, which
# brings every M7 strap a feed from M8 each 5.4 um and leaves a 16 um bump pad three straps of its rail
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays break the deck's cut spacing from M6 up, hence the cut pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 pins join the M7 straps that cross them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells compositor_tile -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps of their own over the M4 pins, since the core's straps miss a macro that is narrower than their pitch,
# and M6 straps at a quarter of the core's pitch, since a register file draws about 12 mA on 28 um of height and the
# core's M6 straps gave it only two or three crossings with M5 and with the M7 pairs above
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ne "compositor_tile" && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

# M5 pairs beside the SRAM columns
# the core's M5 straps stop at the halo, so the rows beside a column can run 9 um past the last
# one and be fed from that end only; a pair goes just inside the rows' ends on either side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set box [$inst getBBox]
    lappend edges [expr {[$box xMin] / double($dbu) - 1.56}] [expr {[$box xMax] / double($dbu) + 1.4}]
  }
}
foreach x [lsort -unique -real $edges] {
  if {$x > $core_x + 0.5} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset [expr {$x - $core_x}] -number_of_straps 1
  }
}
