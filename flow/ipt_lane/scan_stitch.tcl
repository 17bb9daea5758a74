source $::env(PROJECT_DIR)/flow/common/scan_lib.tcl
source $::env(FLOW_DIR)/port_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# CLOCKS
set flops [scan_flops $block]
foreach flop $flops {
  set port [scan_clock_port [[lindex $flop 0] findITerm CLK]]
  if {$port ne "clk"} {
    error "[[lindex $flop 0] getName] is clocked from '$port', not clk"
  }
}

# CHAINS ENDS
# Every chain starts and ends on a free flop near its own scan pins, so that the port arcs stay
# short. The chain end is preferably one with little functional fan-out. The long hops into and
# out of the chain's stripe carry shift data only.
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [scan_nearest $flops [$block findBTerm "scan_in\[$chain\]"] $ends ""]
  lappend ends $first
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set last [scan_nearest $flops $out_bterm $ends $::env(SCAN_NOT_LAST) [expr {5 * $dbu}]]
  lappend ends $last

  # The chain end goes onto its pin, with any functional loads behind a buffer of their own.
  set point [port_point $out_bterm]
  move_to $last $point
  set q_net [[$last findITerm QN] getNet]
  if {$q_net ne "NULL" && [llength [loads_of $q_net]] > 0} {
    set side_net [odb::dbNet_create $block "scan_end_side_${chain}_net"]
    foreach load [loads_of $q_net] {
      $load disconnect
      $load connect $side_net
    }
    set side_buffer [port_buffer $block BUFx2_ASAP7_75t_R "scan_end_side_$chain" $point]
    [$side_buffer findITerm A] connect $q_net
    [$side_buffer findITerm Y] connect $side_net
  }
  dict set chain_ends $chain [list $first $last]
}
set flops [lmap flop $flops {expr {[lindex $flop 0] in $ends ? [continue] : $flop}}]

# CHAINS
# The other flops are cut from west to east into stripes of equal count, one a chain, and each
# stripe is ordered in bands of 10 um.
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [scan_order $stripe [expr {10 * $dbu}]]
  if {[lsearch -index 3 $stripe 1] >= 0} {
    error "chain $chain holds falling-edge flops, which would have to follow its rising-edge end"
  }
  lassign [dict get $chain_ends $chain] first last
  set order [concat [list $first] $order [list $last]]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  scan_link $block $order $in_net "scan_out\[$chain\]" "scan_out_buffer_$chain" BUFx4_ASAP7_75t_SL
  puts "scan chain $chain: [llength $order] flops"
}
