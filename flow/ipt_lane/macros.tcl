set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# FIND THE SRAMS
set soft {}
set state {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {[string match "*state*" [$inst getName]]} {
    lappend state [$inst getName]
  } else {
    lappend soft [$inst getName]
  }
}
set soft [lsort -dictionary $soft]
set state [lsort -dictionary $state]
if {[llength $soft] != 6 || [llength $state] != 4} {
  error "expected 6 soft and 4 state SRAMs, found [llength $soft] and [llength $state]"
}

# West to east: soft 0 1 | soft 2, state 0 | state 1 2 | state 3, soft 3 | soft 4 5. The state
# SRAMs take the middle four places, above the RLS array and the state bank.
set order [list {*}[lrange $soft 0 2] {*}$state {*}[lrange $soft 3 5]]

# SIZES
set master [[$block findInst [lindex $order 0]] getMaster]
set sram_w [expr {[$master getWidth] / double($dbu)}]
set sram_h [expr {[$master getHeight] / double($dbu)}]
# Steps are whole sites from the core's west edge, so no rounding can make two SRAMs overlap.
set site 0.054
set sram_step [expr {ceil($sram_w / $site) * $site}]
# The backs of neighbouring pairs stand 0.54 um apart: their M4 obstructions need the spacing.
set back_gap [expr {10 * $site}]
set channel [expr {floor(($core_ux - $core_lx - 10 * $sram_step - 4 * $back_gap) / 5 / $site) * $site}]
puts "SRAM pin channel [format %.2f $channel] um"

# The pins sit on M4 tracks (pitch 0.048 um) when the SRAM origin is on that pitch.
set y [expr {floor(($core_uy - $sram_h) / 0.048) * 0.048}]

# PLACE THE PAIRS
# The SRAMs stand upright along the north edge in five pairs. In each pair the west SRAM is
# mirrored (MY), so both pin edges face one common channel.
for {set pair 0} {$pair < 5} {incr pair} {
  set x_west [expr {$core_lx + $pair * (2 * $sram_step + $channel + $back_gap)}]
  set x_east [expr {$x_west + $sram_step + $channel}]
  set west [lindex $order [expr {2 * $pair}]]
  set east [lindex $order [expr {2 * $pair + 1}]]
  place_macro -macro_name $west -location [list $x_west $y] -orientation MY -exact
  place_macro -macro_name $east -location [list $x_east $y] -orientation R0 -exact
  [$block findInst $west] setPlacementStatus FIRM
  [$block findInst $east] setPlacementStatus FIRM

  # Keep the first 3 um in front of each pin edge free of logic, so the router can reach
  # all 267 pins of each SRAM from the channel.
  set pin_band 3.0
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x_west + $sram_w) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($x_west + $sram_w + $pin_band) * $dbu)}] [expr {round(($y + $sram_h) * $dbu)}]]
  $blockage setSoft
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x_east - $pin_band) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($x_east * $dbu)}] [expr {round(($y + $sram_h) * $dbu)}]]
  $blockage setSoft
}
