source scripts/flat_design.tcl
set key $::env(STA_KEY)
set report [open $::env(STA_REPORT) w]
puts $report "Flat timing of $level, mode $::env(STA_MODE), corner $::env(STA_CORNER), $::env(STA_CLOCKS) clocks"
puts $report "Constraints $::env(STA_SDC)\n"

puts $report "UNANNOTATED DRIVERS ([llength $unannotated])"
foreach name [lrange $unannotated 0 49] {
  puts $report "  $name"
}

# UNCONSTRAINED ENDPOINTS
# The timer lists an endpoint that only a set_max_delay bounds, such as a reset synchroniser's
# first stage, so every listed endpoint is timed once more and kept only if no path reaches it.
# It also lists the SI pin of each chain's first flop, whose paths all start at a scan input.
# Outside shift mode the constraints cut every SI pin, so those are left to shift mode.
proc find_pin {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [get_pins -quiet $candidate]
    if {![llength $found]} {
      set found [get_ports -quiet $candidate]
    }
    if {[llength $found]} {
      return $found
    }
  }
  fail_session "unconstrained endpoint $name is neither a pin nor a port"
}

with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set listed 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> listed]} {
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $listed} {
    fail_session "check_setup listed $listed unconstrained endpoints but named [llength $names]"
  }
} elseif {[string match "*unconstrained*" $text]} {
  fail_session "check_setup printed a line that is not understood: [string trim $text]"
} else {
  set names {}
}
set unconstrained {}
set scan_inputs 0
foreach name $names {
  if {$::env(STA_MODE) ne "shift" && [string match "*/SI" $name]} {
    incr scan_inputs
    continue
  }
  with_output_to_variable paths { report_checks -to [find_pin $name] -path_delay min_max -format end }
  if {![regexp {\(MET\)|\(VIOLATED\)} $paths]} {
    lappend unconstrained $name
  }
}
figure $key:unconstrained [llength $unconstrained]
puts $report "\nUNCONSTRAINED ENDPOINTS ([llength $unconstrained] of $listed listed by check_setup, $scan_inputs SI pins left to shift mode)"
foreach name $unconstrained {
  puts $report "  $name"
}

# SETUP AND HOLD
foreach {check side} {setup max hold min} {
  with_output_to_variable text { report_worst_slack -$side -digits 2 }
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> wns]} {
    fail_session "no $check slack: [string trim $text]"
  }
  with_output_to_variable text { report_tns -$side -digits 2 }
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
    fail_session "no $check TNS: [string trim $text]"
  }
  with_output_to_variable endpoints {
    report_checks -path_delay $side -slack_max 0 -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 2
  }
  set failing [regexp -all {\(VIOLATED\)} $endpoints]
  if {$wns < 0 && $failing == 0} {
    fail_session "$check WNS $wns but no violated endpoint in the report"
  }
  figure $key:${check}_wns_ps $wns
  figure $key:${check}_tns_ps $tns
  figure $key:${check}_failing $failing
  puts $report "\n[string toupper $check]: WNS $wns ps, TNS $tns ps, $failing failing endpoints"
  puts $report [string trimright $endpoints]
}

# PATHS ACROSS THE LANE BOUNDARY
# Into a lane through its input pins, and out of it through its output pins, worst first.
set lane_pins [get_pins [lmap name [dict values $lanes] {string cat $name /*}]]
set boundary [dict create \
  into [get_pins -quiet -filter "direction == input" $lane_pins] \
  out_of [get_pins -quiet -filter "direction == output" $lane_pins]]
foreach {check side} {setup max hold min} {
  set worst ""
  dict for {direction pins} $boundary {
    if {![llength $pins]} {
      fail_session "no lane pins to time $direction the lanes"
    }
    with_output_to_variable text {
      report_checks -path_delay $side -through $pins -group_path_count 1 -format full_clock_expanded -fields {slew capacitance} -digits 2
    }
    with_output_to_variable ends {
      report_checks -path_delay $side -through $pins -group_path_count 10 -endpoint_path_count 1 -format end -digits 2
    }
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} {
      fail_session "no $check path $direction the lanes"
    }
    foreach {match slack} $slacks {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $report "\n[string toupper "$check paths [string map {_ { }} $direction] the lanes"]"
    puts $report [string trimright $ends]
    puts $report [string trimright $text]
  }
  figure $key:boundary_${check}_wns_ps $worst
}

close $report
write_summary
