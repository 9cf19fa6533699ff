# small queries on nets, shared by the scan and clock tree hooks

# the output pin that drives a net, or "" for a net that a port or nothing drives
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the input signal pins of an instance
proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}
