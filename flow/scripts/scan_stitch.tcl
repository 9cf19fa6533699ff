source [file join [file dirname [info script]] scan_chains.tcl]

# chains by location, one clock domain each
# SCAN_CHAINS lists port:clock pairs, for example 32:core_clk 38:fabric_clk
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] port clock
  dict lappend chains $clock $port
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $domains] {
  if {![dict exists $chains $clock]} {
    error "scan stitch: [llength [dict get $domains $clock]] flops on $clock, which has no chain"
  }
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
dict for {clock ports} $chains {
  if {![dict exists $domains $clock]} {
    error "scan stitch: no flop on $clock"
  }
  set flops [dict get $domains $clock]
  set count [llength $ports]

  # equal bands from south to north, each walked in columns from west to east
  set by_height [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]}]]
  set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $by_height] / $count}]
    set last [expr {($chain + 1) * [llength $by_height] / $count - 1}]
    set band {}
    foreach entry [lrange $by_height $first $last] {
      lassign $entry inst y x
      set strip [expr {$x / $column}]
      lappend band [list $inst [expr {$strip % 2 ? -$y : $y}] $strip]
    }
    set order [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $band]] {lindex $entry 0}]

    # a chain never ends on a synchronizer's first stage
    for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [synchronizer_input [lindex $order $last]]} {incr last -1} {}
    if {$last < 0} {
      error "scan stitch: chain $chain on $clock holds only synchronizer stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set port [lindex $ports $chain]
    set net [scan_input_net scan_in\[$port\] [[lindex $order 0] getLocation]]
    set link 0
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_${port}_[incr link]]
        $output connect $net
      }
    }
    drive_port scan_out\[$port\] $net [[lindex $order end] getLocation]
    puts $report "chain $port clock $clock length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
}
close $report
