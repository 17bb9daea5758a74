# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5, M6 straps serve the head and the spine, and stop at the lanes. M7 joins the
# lanes' M6 pins, and M8 and M9 carry supply only, fed from the bumps on M9.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 OVER THE LANES
# Sign-off feeds a lane at the middle of each of its M6 pin straps. With M7 straps 10.8 um apart
# that current ran up to 6 um sideways on 0.288 um of M6, which took 7 mV of lane 3's 14.3 mV
# (sign-off run top_full3). The M7 pitch therefore divides the lanes' column pitch, and a VSS
# and a VDD strap stand 0.4 um either side of every lane's middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set middles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "ipt_lane"} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "[$inst getName] stands in [$inst getOrient], which moves its pins' middle"
  }
  set pin_x {}
  foreach mpin [[$master findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend pin_x [$box xMin] [$box xMax]
      }
    }
  }
  set middle [expr {[[$inst getBBox] xMin] + ([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2.0}]
  lappend middles [expr {$middle / double($dbu)}]
}
set middles [lsort -real -unique $middles]
if {[llength $middles] != 4} {
  error "expected four lane columns, found middles at $middles"
}
set column_pitch [expr {[lindex $middles 1] - [lindex $middles 0]}]
set m7_pitch [expr {round($column_pitch / round($column_pitch / 10.8) * $dbu) / double($dbu)}]
set m7_offset [expr {fmod([lindex $middles 0] - 0.4 - $core_lx, $m7_pitch)}]
set m7_offset [expr {round($m7_offset * $dbu) / double($dbu)}]
foreach middle $middles {
  set phase [expr {fmod($middle - 0.4 - $core_lx - $m7_offset + 0.5 * $m7_pitch, $m7_pitch) - 0.5 * $m7_pitch}]
  if {abs($phase) > 0.002} {
    error "the lane middle at $middle um is [format %.3f $phase] um off the M7 pitch of $m7_pitch um"
  }
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch -offset $m7_offset

# M8 AND M9
# M7 to M9 have about 0.4 ohm a square, and eight lanes draw 1.5 W/mm2 from under them. M8 and
# M9 take straps of 2.0 um, the widest the deck allows (M8.W.5, M9.W.5), a net every 6.25 um.
# The bumps are a 50 um array centred on the die. That pitch is eight strap pitches, so each
# bump sits 1.56 um from the nearest strap of either net and covers three of its own net's
# straps a layer under its 16 um pad, for VDD and VSS alike.
set bump_pitch 50.0
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_x [expr {[$die xMin] / double($dbu) + ($die_width - (floor($die_width / $bump_pitch) - 1) * $bump_pitch) / 2.0}]
set bump_y [expr {[$die yMin] / double($dbu) + ($die_height - (floor($die_height / $bump_pitch) - 1) * $bump_pitch) / 2.0}]
set m8_offset [expr {round(fmod($bump_y + 1.5625 - $core_ly, 6.25) * $dbu) / double($dbu)}]
set m9_offset [expr {round(fmod($bump_x + 1.5625 - $core_lx, 6.25) * $dbu) / double($dbu)}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays break the deck's via spacing above M6, hence the cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
# The wide crossings above M7 take sparser via arrays, which still leave them under a tenth of
# an ohm each.
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.16 0.16}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.228 0.228}

# LANES
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ipt_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
