source $::env(PROJECT_DIR)/flow/common/scan_lib.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK
set by_clock [dict create core_clk {} dec_clk {} tap_tck {}]
foreach flop [scan_flops $block] {
  set port [scan_clock_port [[lindex $flop 0] findITerm CLK]]
  if {![dict exists $by_clock $port]} {
    error "[[lindex $flop 0] getName] is clocked from '$port'"
  }
  dict lappend by_clock $port $flop
}

# CORE CHAINS
# Chain j runs through the lanes of column j/8 in the RTL. A share of the top's core flops goes
# between lane 2c+1 and scan_out[j], so the chain stays near the column it serves.
# Each core flop joins the column whose lanes are nearest in x, the head's flops column 0,
# and a column's flops are cut from west to east into eight shares of equal count.
set lane_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipt_lane"} {
    lappend lane_x [[$inst getBBox] xCenter]
  }
}
set column_x [lsort -integer -unique $lane_x]
set by_column [dict create 0 {} 1 {} 2 {} 3 {}]
foreach flop [dict get $by_clock core_clk] {
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs([lindex $flop 1] - [lindex $column_x $column]) < abs([lindex $flop 1] - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  dict lappend by_column $nearest $flop
}

# Each chain starts on the core flop of its column nearest its lane's scan_out pin. The lane
# drives that pin weakly through a long wire of its own, so the first link must be short.
set heads [dict create]
for {set chain 0} {$chain < 32} {incr chain} {
  set column [expr {$chain / 8}]
  set lane_out [scan_source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set lane_pin [[lindex [lmap iterm [$lane_out getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getBBox]
  set pool [dict get $by_column $column]
  set nearest -1
  set nearest_distance 0
  for {set index 0} {$index < [llength $pool]} {incr index} {
    lassign [lindex $pool $index] inst x y
    set distance [expr {abs($x - [$lane_pin xCenter]) + abs($y - [$lane_pin yCenter])}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  if {$nearest < 0} {
    continue
  }
  dict set heads $chain [list [lindex $pool $nearest] $lane_out]
  dict set by_column $column [lreplace $pool $nearest $nearest]
}

for {set chain 0} {$chain < 32} {incr chain} {
  if {![dict exists $heads $chain]} {
    continue
  }
  lassign [dict get $heads $chain] head lane_out
  set column [expr {$chain / 8}]
  set column_flops [lsort -integer -index 1 [dict get $by_column $column]]
  set per_chain [expr {int(ceil([llength $column_flops] / 8.0))}]
  set first [expr {($chain % 8) * $per_chain}]
  set share [lrange $column_flops $first [expr {$first + $per_chain - 1}]]
  set order [list [lindex $head 0]]
  if {[llength $share] > 0} {
    set rest [scan_order $share [expr {10 * $dbu}]]
    set order [concat $order [scan_start_near $rest [lindex $head 1] [lindex $head 2]]]
  }
  set order [scan_fix_end $order $::env(SCAN_NOT_LAST)]
  scan_link $block $order $lane_out "scan_out\[$chain\]" "scan_out_buffer_$chain"
  puts "scan chain $chain: [llength $order] top flops after the lanes of column $column"
}

# DECODER AND TAP CHAINS
foreach {chain clock} {32 dec_clk 33 tap_tck} {
  set order [scan_order [dict get $by_clock $clock] [expr {10 * $dbu}]]
  set order [scan_fix_end $order $::env(SCAN_NOT_LAST)]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  scan_link $block $order $in_net "scan_out\[$chain\]" "scan_out_buffer_$chain"
  puts "scan chain $chain: [llength $order] flops on $clock"
}
