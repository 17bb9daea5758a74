set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set head_east [expr {$core_lx + $::env(HEAD_WIDTH)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# The spine's centre line, from the lane height in the lane's abstract.
set lane_height [expr {[[[ord::get_db] findMaster ipt_lane] getHeight] / double($dbu)}]
set spine_mid [expr {$core_ly + $lane_height + $::env(SPINE_HEIGHT) / 2.0}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# CLOCKS
# core_clk enters at the middle of the south edge, in the channel between lane columns 1 and 2,
# so that the trunk reaches the head and the last column over half the die's length each (the
# plan, section Clock tree and insertion budget). dec_clk enters at the middle of the head's
# south edge, beside the decoder-clock logic.
set lane_width [expr {[[[ord::get_db] findMaster ipt_lane] getWidth] / double($dbu)}]
set channel $::env(CHANNEL_WIDTH)
set clock_x [expr {$head_east + $channel + 2 * ($lane_width + $channel) - $channel / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name dec_clk -layer M5 -location [list [expr {($core_lx + $head_east) / 2}] 0] -force_to_die_boundary

# WEST EDGE
# Tones north of the clock, the report south of it, test access and scan further south.
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$spine_mid + 2}] [expr {$spine_mid + 140}]] \
  -group -order -pin_names [port_names {tone_valid tone_ready tone_cfg tone_data* core_rst_n}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$spine_mid - 80}] [expr {$spine_mid - 2}]] \
  -group -order -pin_names [port_names {report_valid report_ready report_data*}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" 4 [expr {$spine_mid - 82}]] \
  -group -order -pin_names [port_names {tap_* scan_*}]

# HEAD SOUTH EDGE
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$core_lx + 1}] [expr {$head_east - 1}]] \
  -pin_names [port_names {soft_* dec_rst_n}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude right:* \
  -exclude [format "bottom:%.3f-%.3f" $head_east $die_width]
