set level $::env(FIGURE_LEVEL)
set summary [open $::env(FIGURE_SUMMARY) w]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc figure {name value} {
  global summary level
  puts $summary [format "FIGURE layout_figures:%s:%s %.2f" $level $name $value]
  puts [format "%-40s %10.2f" $name $value]
}

proc box_of {object} {
  set box [$object getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# LAYOUT
foreach lef $::env(FIGURE_LEFS) {
  read_lef $lef
}
read_def $::env(FIGURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# UTILISATION
# Standard cells, taps and macros over the core, fill and decap cells left out. The
# specification's figure is the placed one, which the floorplan check holds; the routed figure
# is given beside it with the shares of the tree, the hold buffers and the other repair buffers.
set used 0.0
set macros {}
set added [dict create tree 0.0 hold 0.0 repair 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  set name [$inst getName]
  if {[regexp {^(clkbuf|clkinv|clone_|clock_)} $name] || [string match "CKINV*" [$master getName]]} {
    dict set added tree [expr {[dict get $added tree] + $area}]
  } elseif {[string match "hold*" $name]} {
    dict set added hold [expr {[dict get $added hold] + $area}]
  } elseif {[regexp {^(rebuffer|load_slew|split|wire|max_cap|max_length)} $name]} {
    dict set added repair [expr {[dict get $added repair] + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
figure routed_utilisation_pct [expr {100.0 * $used / $core_area}]
dict for {kind area} $added {
  figure ${kind}_pct [expr {100.0 * $area / $core_area}]
}

# CHANNELS
# West of each lane column: the gap to the column before it, or to the east end of the head's
# rows. Across the spine: the gap from each lane's port edge to the nearest spine row.
if {$level eq "ipt_top"} {
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "ipt_lane" && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
      dict set lanes $number [box_of $inst]
    }
  }
  if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
    error "expected lanes 0 to 7, found [lsort -integer [dict keys $lanes]]"
  }
  set rows [lmap row [$block getRows] {box_of $row}]
  if {![llength $rows]} {
    error "the DEF has no rows"
  }

  set previous_east ""
  foreach column {0 1 2 3} {
    lassign [dict get $lanes [expr {2 * $column}]] nx0 ny0 nx1 ny1
    lassign [dict get $lanes [expr {2 * $column + 1}]] sx0 sy0 sx1 sy1
    set west [expr {min($nx0, $sx0)}]
    if {$column == 0} {
      set ends {}
      foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$rx1 <= $west + 0.001 && $ry1 > min($ny0, $sy0) && $ry0 < max($ny1, $sy1)} {
          lappend ends $rx1
        }
      }
      if {![llength $ends]} {
        error "no head rows west of column 0"
      }
      set previous_east [tcl::mathfunc::max {*}$ends]
    }
    figure channel_west_of_column${column}_um [expr {$west - $previous_east}]
    set previous_east [expr {max($nx1, $sx1)}]
  }

  dict for {number box} $lanes {
    lassign $box lx0 ly0 lx1 ly1
    set gaps {}
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$rx1 <= $lx0 || $rx0 >= $lx1} {
        continue
      }
      # North lanes face the spine with their south edge, south lanes with their north edge.
      if {$number % 2 == 0 && $ry1 <= $ly0 + 0.001} {
        lappend gaps [expr {$ly0 - $ry1}]
      } elseif {$number % 2 == 1 && $ry0 >= $ly1 - 0.001} {
        lappend gaps [expr {$ry0 - $ly1}]
      }
    }
    if {![llength $gaps]} {
      error "no spine row faces lane $number"
    }
    figure spine_gap_lane${number}_um [tcl::mathfunc::min {*}$gaps]
  }
}

puts $summary "DONE"
close $summary
