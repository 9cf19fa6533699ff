read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

# netlists
# the plain netlist leaves out the cells without a signal pin (taps, fill, decaps), as the
# flow's 6_final.v does; the netlist with supplies keeps every cell for layout versus schematic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_POWER_NETLIST)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# port count for the abstract's check
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
puts "signal ports: $signal_ports"
