proc fail_session {message} {
  puts "ERROR $message"
  exit 1
}

proc figure {key value} {
  global summary_lines
  lappend summary_lines "FIGURE $key $value"
}

proc write_summary {} {
  global summary_lines
  set handle [open $::env(STA_SUMMARY) w]
  foreach line $summary_lines {
    puts $handle $line
  }
  puts $handle "DONE"
  close $handle
}

set summary_lines {}
set level $::env(STA_LEVEL)
set lane_netlist $::env(STA_LANE_NETLIST)
set lane_spef $::env(STA_LANE_SPEF)
if {$level eq "ipt_top"} {
  set top_netlist $::env(STA_TOP_NETLIST)
  set top_spef $::env(STA_TOP_SPEF)
  # One SPEF a lane, lane 0 first. The same file serves every copy unless a list is given.
  if {[info exists ::env(STA_LANE_SPEFS)] && [llength $::env(STA_LANE_SPEFS)]} {
    set lane_spefs $::env(STA_LANE_SPEFS)
  } else {
    set lane_spefs [lrepeat 8 $lane_spef]
  }
  set inputs [list $lane_netlist $top_netlist $top_spef {*}$lane_spefs]
} else {
  set inputs [list $lane_netlist $lane_spef]
}
foreach path [list {*}$::env(STA_LIBS) {*}$inputs $::env(STA_SDC)] {
  if {![file readable $path]} {
    fail_session "missing input $path"
  }
}

# DESIGN
# No LEF is read, so the design links from Liberty and the lane's netlist, never from the
# lane's own timing views.
foreach lib $::env(STA_LIBS) {
  read_liberty $lib
}
read_verilog $lane_netlist
if {$level eq "ipt_top"} {
  read_verilog $top_netlist
}
if {![link_design $level]} {
  fail_session "$level did not link"
}

set lanes {}
if {$level eq "ipt_top"} {
  foreach inst [get_cells -filter "ref_name == ipt_lane" *] {
    set name [get_full_name $inst]
    if {![regexp {g_lane\[(\d+)\]} $name -> number]} {
      fail_session "no lane number in $name"
    }
    dict set lanes $number $name
  }
  if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
    fail_session "expected lanes 0 to 7 as netlist instances, found [lsort -integer [dict keys $lanes]]"
  }
}

# PARASITICS AND CONSTRAINTS
# The SDC comes after the SPEF, so that its reference pins are chosen on the extracted tree.
# A set_load after a SPEF is timed wrongly until the SPEF is read again, so the level's own
# SPEF is read once more.
if {$level eq "ipt_top"} {
  read_spef $top_spef
  foreach number {0 1 2 3 4 5 6 7} {
    read_spef -path [dict get $lanes $number] [lindex $lane_spefs $number]
  }
} else {
  read_spef $lane_spef
}
set ::clock_tree_built [expr {$::env(STA_CLOCKS) eq "propagated"}]
source $::env(STA_SDC)
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
read_spef [expr {$level eq "ipt_top" ? $top_spef : $lane_spef}]

# ANNOTATION
# A driver counts as unannotated unless it is a tie cell, whose net carries a constant, an
# unused second output of an adder cell or an unused input of the level, which have no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail_session "no count in the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {![llength $pin] && ![llength $port]} {
    fail_session "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects [expr {[llength $pin] ? $pin : $port}]]
  if {![llength $net]} {
    continue
  }
  set others [llength [get_pins -quiet -of_objects $net]]
  # The net of a port buffer lists no load beyond the lane's edge, so besides unused inputs of
  # the level only a cell with a second output may be passed for having no load.
  if {[llength $port]} {
    if {$others == 0} {
      continue
    }
  } else {
    set cell [get_cells -of_objects $pin]
    if {[string match "TIE*" [get_property $cell ref_name]]} {
      continue
    }
    if {$others < 2 && [llength [get_pins -of_objects $cell -filter "direction == output"]] > 1} {
      continue
    }
  }
  lappend unannotated $name
}
figure $::env(STA_KEY):unannotated [llength $unannotated]
