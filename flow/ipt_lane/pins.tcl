set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc span {from to} {
  upvar width width
  format "bottom:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]
}

# CLOCK
# Every lane port is on the south edge, which faces the spine. clk is at the centre of the
# edge, where the column tap of the core trunk meets the lane.
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] 0] -force_to_die_boundary

# SOFT STORE WRITES
# West of the centre, between the soft SRAMs of the west flank and the centre.
set_io_pin_constraint -region [span 0.06 0.30] -group -order \
  -pin_names [port_names {soft_wr_valid soft_wr_addr* soft_wr_data* soft_filled soft_voided soft_freed soft_wr_credit}]

# TONES
# Either side of clk, under the cancel and RLS logic.
set_io_pin_constraint -region [span 0.30 0.49] -group -order -pin_names [port_names {tone_data[*]}]
set_io_pin_constraint -region [span 0.51 0.58] -group -order -pin_names [port_names {tone_valid tone_cfg tone_credit}]

# METRICS, STATUS, RESET AND BIST
set_io_pin_constraint -region [span 0.58 0.88] -group -order \
  -pin_names [port_names {metric_req metric_valid metric_data* lane_busy rst_n lane_id* bist_run bist_done bist_fail}]

# SCAN
set_io_pin_constraint -region [span 0.88 0.96] -group -order -pin_names [port_names {scan_en scan_mode scan_in* scan_out*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude [format "bottom:%.3f-%.3f" [expr {$width / 2 - 1}] [expr {$width / 2 + 1}]]
