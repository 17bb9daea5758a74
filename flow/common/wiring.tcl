source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# UNROUTED NETS
# A signal net with two or more pins and no wire is unrouted. Supply nets are the grid's.
set block [ord::get_db_block]
set unrouted {}
set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr signal
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set report [open $::env(WIRING_REPORT) w]
puts $report "signal nets $signal"
puts $report "unrouted nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
  puts $report "  $name"
}
close $report
