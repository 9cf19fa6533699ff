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

# the input signal pins among iterms
proc input_iterms {iterms} {
  set pins {}
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the input signal pins of an instance
proc input_pins {inst} {
  return [input_iterms [$inst getITerms]]
}

# the input signal pins on a net, its loads
proc net_loads {net} {
  return [input_iterms [$net getITerms]]
}

# an instance pin's full name, as the timer takes it
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
