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
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# M7 to M9 have about 0.4 ohm a square, and eight lanes draw 1.5 W/mm2 from under them. With
# one 1.6 um strap a net every 50 um on M8 and M9 the drop to a lane's middle read 10% of the
# supply. M8 now has a 2 um strap (its widest) a net every 6.24 um, and M9 a 5.24 um strap a
# net every 12.48 um.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.12 -pitch 6.24 -offset 1.2
add_pdn_stripe -grid top -layer M9 -width 5.24 -spacing 1.0 -pitch 12.48 -offset 1.2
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
