source /opt/signoff/sdc.tcl

# The mode files set sdc_mode: func, shift, bist, or flow for layout. BIST takes the functional
# constraints, since a register selects each SRAM multiplexer and both inputs are timed anyway.
if {![info exists sdc_mode]} {
  set sdc_mode func
}
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
} else {
  set corner_role slow
}

# CLOCKS
# Times are in ps and loads in fF, the units of the kit's Liberty.
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set dec_period 10000
  set tap_period 10000
} else {
  set core_period 833
  set dec_period 1111
  set tap_period 20000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name dec_clk -period $dec_period [get_ports dec_clk]
create_clock -name tap_tck -period $tap_period [get_ports tap_tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Until the tree is built, the core clock reaches the registers at the planned insertion delay
# (550 ps), so that ports timed against the partner clock see the offset they will have.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 550 [get_clocks core_clk]

  # The lanes' timing views hold their own trees, 385 ps at SS (the slow view's longest clock
  # tree path), so their clock pins are reached that much earlier than the top's registers.
  set lane_tree 385
  set_clock_latency [expr {550 - $lane_tree}] [get_pins {g_lane[*].u_lane/clk}]
}

# The RE buffer and the detector clock their port registers through trees of 650 ps at SS, which
# scale with the corner like our own buffers (0.75 at TT, 0.58 at FF from BUFx12f's tables).
# The tone and report ports are therefore also timed against this clock, so that a tree of ours
# shorter than theirs shows as lost setup on inputs and lost hold on outputs.
create_clock -name core_clk_partner -period $core_period
set partner_latency [dict get {slow 650 typical 490 fast 380} $corner_role]
set_clock_uncertainty -setup 25 [get_clocks core_clk_partner]
set_clock_uncertainty -hold 8 [get_clocks core_clk_partner]
set_clock_latency -source $partner_latency [get_clocks core_clk_partner]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]

# MODES
if {$sdc_mode eq "shift"} {
  # Shift mode: every scan flop takes SI and the clock gates are held open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: test mode is on while the chains shift.
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$sdc_mode ne "flow"} {
  # Function and BIST: the flops take D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Function and BIST: test mode is off.
  set_case_analysis 0 [get_ports scan_mode]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# TONE STREAM AND REPORT
set core_mean [at_mean_arrival core_clk]
set tone_inputs [get_ports {tone_valid tone_cfg tone_data*}]
set report_inputs [get_ports report_ready]
set report_outputs [get_ports {report_valid report_data*}]
set_input_delay {*}$core_mean -max 375 $tone_inputs
set_input_delay {*}$core_mean -min 0 $tone_inputs
set_output_delay {*}$core_mean -max 375 [get_ports tone_ready]
set_output_delay {*}$core_mean -min 0 [get_ports tone_ready]
set_input_delay {*}$core_mean -max 415 $report_inputs
set_input_delay {*}$core_mean -min 0 $report_inputs
set_output_delay {*}$core_mean -max 415 $report_outputs
set_output_delay {*}$core_mean -min 0 $report_outputs

set_input_delay -clock core_clk_partner -add_delay -max 375 $tone_inputs
set_output_delay -clock core_clk_partner -add_delay -max 375 [get_ports tone_ready]
set_input_delay -clock core_clk_partner -add_delay -max 415 $report_inputs
set_output_delay -clock core_clk_partner -add_delay -max 415 $report_outputs

# Layout times both corners in one session, where the partner latency can take one value only.
# Its hold at FF is met instead by an offset from the reference register of our mean arrival:
# the partner's fast latency less that register's early arrival at FF for the inputs, which
# launch on it, and less its late arrival for the outputs, which it captures, so that hold at FF
# reads as it does against the partner itself. Hold at SS is then pessimistic. An offset from
# our mean instead of the register's own arrival read hold at FF 26 ps short on the inputs
# (top-route-14, where the register arrived 26 ps before the mean at FF). Before the tree, the
# inputs leave 70 ps before our mean.
proc fast_clock_arrival {pin side} {
  with_output_to_variable text {report_arrival -scene fast -digits 6 $pin}
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin] at the fast corner"
  }
  return [set $side]
}
if {$sdc_mode ne "flow"} {
  set_input_delay -clock core_clk_partner -add_delay -min 0 $tone_inputs
  set_output_delay -clock core_clk_partner -add_delay -min 0 [get_ports tone_ready]
  set_input_delay -clock core_clk_partner -add_delay -min 0 $report_inputs
  set_output_delay -clock core_clk_partner -add_delay -min 0 $report_outputs
} else {
  set input_offset -70
  set output_offset -70
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set partner_fast [dict get {slow 650 typical 490 fast 380} fast]
    set reference [lindex $core_mean [expr {[lsearch -exact $core_mean -reference_pin] + 1}]]
    set input_offset [expr {$partner_fast - [fast_clock_arrival $reference early]}]
    set output_offset [expr {$partner_fast - [fast_clock_arrival $reference late]}]
  }
  set_input_delay {*}$core_mean -add_delay -min $input_offset $tone_inputs
  set_input_delay {*}$core_mean -add_delay -min $input_offset $report_inputs
  set_output_delay {*}$core_mean -add_delay -min [expr {-$output_offset}] [get_ports tone_ready]
  set_output_delay {*}$core_mean -add_delay -min [expr {-$output_offset}] $report_outputs
}

# SOFT-SYMBOL PORT
set dec_mean [at_mean_arrival dec_clk]
set soft_inputs [get_ports {soft_valid soft_first soft_last soft_slot* soft_data*}]
set_input_delay {*}$dec_mean -max 445 $soft_inputs
set_input_delay {*}$dec_mean -min 0 $soft_inputs
set_output_delay {*}$dec_mean -max 445 [get_ports soft_ready]
set_output_delay {*}$dec_mean -min 0 [get_ports soft_ready]

# TEST ACCESS PORT
# The outside takes 40% of the TAP period, 8 ns of the functional 20 ns. At the 10 ns shift
# period it keeps 40%, because TDO leaves on the falling edge and a fixed 8 ns would not fit
# in the half period that remains.
set tap_mean [at_mean_arrival tap_tck]
set tap_outside [expr {0.4 * $tap_period}]
set_input_delay {*}$tap_mean -max $tap_outside [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_mean -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_mean -max $tap_outside [get_ports tap_tdo]
set_output_delay {*}$tap_mean -min 0 [get_ports tap_tdo]

# SCAN PORTS
for {set chain 0} {$chain < 34} {incr chain} {
  if {$chain < 32} {
    set chain_mean $core_mean
  } elseif {$chain == 32} {
    set chain_mean $dec_mean
  } else {
    set chain_mean $tap_mean
  }
  set_input_delay {*}$chain_mean -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_mean -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_mean -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_mean -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_mean -max 3000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_mean -min 0 [get_ports {scan_en scan_mode}]
if {$sdc_mode in {func bist}} {
  # The chains carry data only while scan_en is high, which shift mode alone allows. The lanes'
  # timing views keep no condition on scan_en, so the chain inputs are cut here.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
if {$sdc_mode in {func bist}} {
  # SI is read only while scan_en is high. The kit's scan flops keep one check on SI with no
  # condition on SE, so the shift paths are cut here and timed in shift mode.
  # make scan-enable traces every SE pin, and each lane's scan_en pin, to scan_en through
  # buffers and an even number of inverters.
  set_false_path -to [get_pins -hierarchical */SI]
}
if {$sdc_mode eq "flow"} {
  # Layout times shift paths at the functional period, so that hold is repaired on them too.
  # The scan controls are static in every mode that is signed off. The chain ports keep their
  # hold checks, so that their first and last links are repaired, and their setup belongs to
  # the 10 ns shift clock.
  set_false_path -from [get_ports {scan_en scan_mode}]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
  # A path into a lane's scan input carries data only in shift mode, whose clock is 10 ns,
  # twelve core periods, such as the link from a north lane's chain to the south lane's. Setup
  # on it therefore gets twelve periods here, and hold stays on the launch edge.
  set lane_scan_inputs [get_pins {g_lane[*].u_lane/scan_in[*]}]
  set_multicycle_path 12 -setup -to $lane_scan_inputs
  set_multicycle_path 11 -hold -to $lane_scan_inputs
}

# RESETS
# core_rst_n and dec_rst_n are asynchronous and enter through their own synchronisers. The
# bound is the functional period of the fastest clock that the reset reaches, in every mode, and
# hold is not checked against a pin with no clock. tap_trst_n clears the TAP registers at their
# asynchronous reset pins. There the bound stands in for recovery against tap_tck and removal is
# not checked, because TMS is high while tap_trst_n rises, so every TAP register takes its reset
# value at the edges around the release.
set_max_delay -ignore_clock_latency 833 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1111 -from [get_ports dec_rst_n]
set_false_path -hold -from [get_ports dec_rst_n]
set_max_delay -ignore_clock_latency 833 -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# CLOCK CROSSINGS
# Soft FIFO Gray pointers, the flush request and acknowledge, and the reset synchronisers cross
# between dec_clk and core_clk. The bound of one functional core period, in every mode, keeps
# successive pointer codes in order at the far synchroniser. Hold has no meaning between
# asynchronous clocks.
set crossing_bound 833
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks dec_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dec_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks dec_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dec_clk]

# MBIST_CTRL reaches the core through synchronisers, and MBIST_STATUS returns to
# the TAP through its own. Each carries a level that is held for many cycles of either clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]
