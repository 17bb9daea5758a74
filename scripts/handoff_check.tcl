set level $::env(CHECK_LEVEL)
set views [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)]
if {$level eq "ipt_top"} {
  lappend views $::env(CHECK_LANE_LIB)
}

proc fail_check {message} {
  puts "HANDOFF FAIL $::level $::env(CHECK_MODE) $::env(CHECK_CORNER): $message"
  exit 1
}

# FILES
# Every view of both levels must be there, not only those that this session reads.
foreach path [list {*}$::env(CHECK_SET) {*}$::env(CHECK_KIT_LIBS)] {
  if {![file readable $path] || [file size $path] == 0} {
    fail_check "missing file $path"
  }
}
foreach path $views {
  if {[lsearch -exact $::env(CHECK_SET) $path] < 0} {
    fail_check "$path is not a file of the hand-off set"
  }
}

# PLAIN SDC
# Every SDC of the set must stand alone: SDC commands only, so no line may source or read a
# file, call a procedure or branch.
foreach path [lsearch -all -inline -glob $::env(CHECK_SET) *.sdc] {
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set commands 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set command [lindex [split $line] 0]
    if {![regexp {^(current_design|create_clock|create_generated_clock|group_path|set_[a-z_]+)$} $command]} {
      fail_check "$path holds a line that is not an SDC command: [string range $line 0 79]"
    }
    incr commands
  }
  if {$commands == 0} {
    fail_check "$path holds no constraint"
  }
}

# DESIGN
# A level links from the kit's cell and SRAM Liberty, and the top from the lane's Liberty too,
# nothing else.
if {[catch {
  foreach lib [list {*}$::env(CHECK_KIT_LIBS) {*}[lrange $views 3 end]] {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
} message]} {
  fail_check "reading the libraries and netlist: $message"
}
if {[catch {link_design $level} message] || ![llength [get_cells -quiet *]]} {
  fail_check "$level did not link: $message"
}
set lanes [get_cells -quiet -filter "ref_name == ipt_lane" *]
if {$level eq "ipt_top" && [llength $lanes] != 8} {
  fail_check "expected 8 lanes linked to the lane's Liberty, found [llength $lanes]"
}

# PARASITICS AND CONSTRAINTS
# Read in the order of sign-off: the SPEF, then the SDC, whose propagated clocks and reference
# pins follow the extracted tree. A warning while reading either, such as a name that matches
# nothing, fails the check.
foreach {command path} [list read_spef $::env(CHECK_SPEF) read_sdc $::env(CHECK_SDC)] {
  if {[catch {with_output_to_variable messages [list $command $path]} message]} {
    fail_check "reading $path: $message"
  }
  if {[regexp {\[(?:WARNING|ERROR)[^\n]*} $messages warning]} {
    fail_check "reading $path: $warning"
  }
}
if {![llength [all_clocks]]} {
  fail_check "$::env(CHECK_SDC) creates no clock"
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail_check "no count in the parasitic annotation report"
}

# UNCONSTRAINED ENDPOINTS
# The timer also lists endpoints that only a set_max_delay bounds, such as the first stage of
# a reset synchroniser, so each listed endpoint is timed again and counts only if no path
# reaches it. Outside shift mode the SI pins and the lanes' scan inputs, which lead only to SI
# pins inside the lane, are cut on purpose and listed for that.
proc find_endpoint {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [get_pins -quiet $candidate]
    if {![llength $found]} {
      set found [get_ports -quiet $candidate]
    }
    if {[llength $found]} {
      return $found
    }
  }
  fail_check "unconstrained endpoint $name is neither a pin nor a port"
}

with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set names {}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> listed]} {
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $listed} {
    fail_check "check_setup listed $listed unconstrained endpoints but named [llength $names]"
  }
} elseif {[string match "*unconstrained*" $text]} {
  fail_check "check_setup printed a line that is not understood: [string trim $text]"
}
set unconstrained {}
foreach name $names {
  if {$::env(CHECK_MODE) ne "shift" && ([string match "*/SI" $name] || [string match "*.u_lane/scan_in\\\[*" $name])} {
    continue
  }
  with_output_to_variable paths { report_checks -to [find_endpoint $name] -path_delay min_max -format end }
  if {![regexp {\(MET\)|\(VIOLATED\)} $paths]} {
    lappend unconstrained $name
  }
}

# SETUP AND HOLD
set report [open $::env(CHECK_REPORT) w]
puts $report "Hand-off timing of $level, mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER)"
puts $report [lmap path $views {file tail $path}]
puts $report "unannotated drivers $unannotated"
puts $report "\nUNCONSTRAINED ENDPOINTS ([llength $unconstrained])"
foreach name $unconstrained {
  puts $report "  $name"
}
set figures [list unconstrained [llength $unconstrained] unannotated $unannotated]
foreach {check side} {setup max hold min} {
  with_output_to_variable text { report_worst_slack -$side -digits 2 }
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> wns]} {
    fail_check "no $check slack: [string trim $text]"
  }
  with_output_to_variable text { report_tns -$side -digits 2 }
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
    fail_check "no $check TNS: [string trim $text]"
  }
  with_output_to_variable endpoints {
    report_checks -path_delay $side -slack_max 0 -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 2
  }
  set failing [regexp -all {\(VIOLATED\)} $endpoints]
  with_output_to_variable worst { report_checks -path_delay $side -format full_clock_expanded -digits 2 }
  lappend figures ${check}_wns_ps $wns ${check}_tns_ps $tns ${check}_failing $failing
  puts $report "\n[string toupper $check]: WNS $wns ps, TNS $tns ps, $failing failing endpoints"
  puts $report [string trimright $endpoints]
  puts $report [string trimright $worst]
}
close $report

set handle [open $::env(CHECK_SUMMARY) w]
puts $handle "$level $::env(CHECK_MODE) $::env(CHECK_CORNER) $figures"
close $handle
if {[llength $unconstrained]} {
  fail_check "[llength $unconstrained] unconstrained endpoints, the first [lindex $unconstrained 0]"
}
puts "HANDOFF $level $::env(CHECK_MODE) $::env(CHECK_CORNER): $figures"
