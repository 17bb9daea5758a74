source $::env(PROJECT_DIR)/flow/common/scan_lib.tcl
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

# CHAINS
# The flops are cut from west to east into stripes of equal count, one a chain, and each stripe
# is ordered in bands of 10 um.
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [scan_order $stripe [expr {10 * $dbu}]]
  set order [scan_fix_end $order $::env(SCAN_NOT_LAST)]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  scan_link $block $order $in_net "scan_out\[$chain\]" "scan_out_buffer_$chain"
  puts "scan chain $chain: [llength $order] flops"
}
