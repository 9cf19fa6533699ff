source [file join [file dirname [info script]] clock_nets.tcl]

# the clock port that a clock pin's clock comes from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# first stages of the synchronizers, by the instance names in SCAN_SYNCHRONIZERS
proc synchronizer_input {inst} {
  if {![info exists ::env(SCAN_SYNCHRONIZERS)] || $::env(SCAN_SYNCHRONIZERS) eq ""} {
    return 0
  }
  return [regexp -- $::env(SCAN_SYNCHRONIZERS) [$inst getName]]
}

# a port's own net, with a buffer between it and the chain, placed at a chain end
proc port_buffer {bterm inside location} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_port_buffer_$name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set outside [$bterm getNet]
  if {$outside eq "NULL"} {
    set outside [odb::dbNet_create $block $name]
    $bterm connect $outside
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outside
  }
}

proc scan_input_net {name location} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [odb::dbNet_create $block scan_input_[string map {[ _ ] {}} $name]]
  port_buffer $bterm $net $location
  return $net
}

# the RTL ties scan outputs low, so the tie cell goes once nothing else uses it
proc drive_port {name net location} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  port_buffer $bterm $net $location
}
