source scripts/flat_design.tcl
set key $::env(STA_KEY)
set clock_name [expr {$level eq "ipt_top" ? "core_clk" : "clk"}]
set report [open $::env(STA_REPORT) w]
puts $report "Clock insertion of $level from $clock_name, mode $::env(STA_MODE), corner $::env(STA_CORNER), $::env(STA_CLOCKS) clocks"
puts $report "Each sink's insertion is the late arrival of the rising edge, with the SDC's derates.\n"
if {!$::clock_tree_built} {
  fail_session "the clock report needs propagated clocks"
}
puts $report "UNANNOTATED DRIVERS ([llength $unannotated])"
foreach name [lrange $unannotated 0 49] {
  puts $report "  $name"
}

# SINKS
# Every rising-edge flop of the clock and every SRAM clock pin, grouped as the top's own flops,
# each lane's flops and the SRAMs. Clock gates are no sinks.
proc group_of {name} {
  global level
  if {[regexp {^g_lane\[(\d+)\]} $name -> number]} {
    return lane$number
  }
  expr {$level eq "ipt_top" ? "top" : "flops"}
}

set arrivals {}
set flops 0
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref eq "fakeram_256x128" || [string match "ICG*" $ref]} {
    continue
  }
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || $late > 1e6} {
    fail_session "no arrival of $clock_name at $name"
  }
  dict lappend arrivals [group_of $name] [list $late $name]
  if {$level eq "ipt_top"} {
    dict lappend arrivals all [list $late $name]
  }
  incr flops
}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
  set pin [get_pins -of_objects $macro -filter "name == clk"]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || $late > 1e6} {
    fail_session "no arrival of $clock_name at [get_full_name $pin]"
  }
  dict lappend arrivals srams [list $late [get_full_name $pin]]
}
if {$flops == 0} {
  fail_session "no flop is clocked by $clock_name"
}
set sram_count [expr {[dict exists $arrivals srams] ? [llength [dict get $arrivals srams]] : 0}]
set srams_expected [expr {$level eq "ipt_top" ? 80 : 10}]
if {$sram_count != $srams_expected} {
  fail_session "$sram_count SRAM clock pins, $srams_expected expected"
}

# LANE CLOCK PINS
# The trunk ends where a lane's clock net reaches its first cells inside the lane.
set trunk {}
dict for {number name} $lanes {
  set net [get_nets -quiet $name/clk]
  if {![llength $net]} {
    fail_session "no clock net at $name/clk"
  }
  set latest ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late] && $late < 1e6 && ($latest eq "" || $late > $latest)} {
      set latest $late
    }
  }
  if {$latest eq ""} {
    fail_session "no arrival of $clock_name inside $name at its clock pin"
  }
  figure $key:lane$number:trunk_ps [format %.1f $latest]
  dict set trunk lane$number $latest
}

# GROUPS
puts $report [format "\n%-8s %7s %10s %10s %10s %10s %10s" group sinks "pin (ps)" "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
foreach group [lsort [dict keys $arrivals]] {
  set sinks [lsort -real -index 0 [dict get $arrivals $group]]
  set times [lmap sink $sinks {lindex $sink 0}]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  figure $key:$group:sinks [llength $times]
  figure $key:$group:insertion_min_ps [format %.1f $low]
  figure $key:$group:insertion_mean_ps [format %.1f $mean]
  figure $key:$group:insertion_max_ps [format %.1f $high]
  figure $key:$group:skew_ps [format %.1f [expr {$high - $low}]]
  set pin [expr {[dict exists $trunk $group] ? [format %.1f [dict get $trunk $group]] : "-"}]
  puts $report [format "%-8s %7d %10s %10.1f %10.1f %10.1f %10.1f" $group [llength $times] $pin $low $mean $high [expr {$high - $low}]]
}

# EARLIEST AND LATEST SINKS
set sinks [lsort -real -index 0 [concat {*}[dict values [dict remove $arrivals all]]]]
puts $report "\nEarliest sinks"
foreach sink [lrange $sinks 0 9] {
  puts $report [format "  %8.1f  %s" {*}$sink]
}
puts $report "Latest sinks"
foreach sink [lreverse [lrange $sinks end-9 end]] {
  puts $report [format "  %8.1f  %s" {*}$sink]
}

with_output_to_variable latency { report_clock_latency -clock $clock_name -digits 1 }
puts $report "\n[string trimright $latency]"
close $report
write_summary
