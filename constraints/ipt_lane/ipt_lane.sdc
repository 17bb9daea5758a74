source /opt/signoff/sdc.tcl

# The mode files set sdc_mode: func, shift, bist, or flow for layout. BIST takes the functional
# constraints, since a register selects each SRAM multiplexer and both inputs are timed anyway.
if {![info exists sdc_mode]} {
  set sdc_mode func
}

# CLOCKS
# Times are in ps and loads in fF, the units of the kit's Liberty.
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 833
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The lane's timing views are written without drivers, which the model would count into
# every arc.
if {![info exists ::sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SPINE PORTS
set spine_inputs [get_ports {rst_n lane_id* tone_valid tone_cfg tone_data* soft_wr_valid soft_wr_addr* soft_wr_data* soft_filled soft_voided metric_req bist_run}]
set spine_outputs [get_ports {tone_credit soft_wr_credit soft_freed metric_valid metric_data* lane_busy bist_done bist_fail}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# SCAN PORTS
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
if {$sdc_mode in {func bist}} {
  # The chain outputs carry data only while scan_en is high, which shift mode alone allows.
  set_false_path -to [get_ports scan_out*]
}
if {$sdc_mode in {func bist}} {
  # SI is read only while scan_en is high. The kit's scan flops keep one check on SI with no
  # condition on SE, so the shift paths are cut here and timed in shift mode.
  # make scan-enable traces every SE pin to scan_en through buffers and an even number of
  # inverters.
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
}
