source [file join [file dirname [info script]] scan_cells.tcl]

# scan flop swap
# odb can't swap masters whose pins differ, so each flop is rebuilt under its own name;
# until the chains are stitched, SI shares the D net, so the flop keeps its function with scan_en either way
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [plain_flops $block] {
  set twin [scan_master [$inst getMaster]]
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections D]
  incr swapped
}

set report [open $::env(REPORTS_DIR)/2_scan_swap.rpt w]
puts $report "scan flops swapped: $swapped"
puts $report "plain flops left: [llength [plain_flops $block]]"
foreach inst [plain_flops $block] {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
close $report
puts "scan swap: $swapped flops, [llength [plain_flops $block]] plain flops left"
