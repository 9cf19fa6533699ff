# the scan twin of a plain flop master, DFFHQNx2 to SDFHx2 in the same Vt, or NULL
proc scan_master {master} {
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavor]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDF${edge}${drive}_${flavor}]
}

# plain flops are every DFF master, scan twin or not
proc plain_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
