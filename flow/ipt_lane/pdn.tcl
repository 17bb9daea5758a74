# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the lane's supply pins, which
# the top joins from M7.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins

# A row that ends at an SRAM's halo is fed from one side only. The lane's worst drop (6.0 mV,
# sign-off run lane_full3) was at a leaf clock buffer 4.5 um along such a row's 0.018 um rails
# from the nearest strap. M5 straps every 2.7 um a net halve that run.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAMS
# The SRAM supplies are horizontal M4 stripes, joined by the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
