proc need_file {path} {
  if {![file readable $path]} {
    error "IR FAIL cannot read $path"
  }
}

foreach name {IR_LEVEL IR_LAYOUT IR_LIBS IR_SDC IR_SCOPES IR_SAIFS IR_POWER IR_SUPPLY_V IR_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "IR FAIL $name is not set"
  }
}
set level $::env(IR_LEVEL)
set sram_mw 1.5

# LIBRARIES AND LAYOUT
foreach library $::env(IR_LIBS) {
  need_file $library
  read_liberty $library
}

set layout $::env(IR_LAYOUT)
need_file $layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(IR_LEFS) {
    need_file $lef
    read_lef $lef
  }
  read_def $layout
}

# The hand-off constraints name the slow library for their input drivers. The name is dropped
# and the drivers taken from the typical library, because a second copy of those cells would
# give them slow delays.
need_file $::env(IR_SDC)
set handle [open $::env(IR_SDC)]
set constraints [regsub -all -- {-library \S+ } [read $handle] ""]
close $handle
set typical_sdc $::env(IR_OUT).sdc
set handle [open $typical_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $typical_sdc

# The grid's resistance comes from the kit's RC values, also when the wires are extracted.
need_file $::env(IR_RC)
source $::env(IR_RC)
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  need_file $::env(IR_SPEF)
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# The kit's RC values stop at M7, and the solver refuses a layer without resistance. M8 and M9
# get the value that the sign-off command gives them.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 0.01 -capacitance 0
}

# FULL-LOAD POWER
# The power results of this level name each copy's scope, its power and each SRAM's enabled
# share. Standard cells take the activity of the copy of highest power, and each SRAM counts
# 1.5 mW times its enabled share in place of its Liberty power.
need_file $::env(IR_POWER)
set scope ""
set best 0.0
foreach line [split [read [open $::env(IR_POWER)]] "\n"] {
  if {[regexp {^sram (\S+) (\S+) (\S+)$} $line -> copy macro duty]} {
    set duties($copy,$macro) $duty
  } elseif {[regexp {^(\S+) \d+ \d+ (\S+ ){3}(\S+) (\S+ ){3}(\S+) (\S+) (\S+)$} $line -> copy - total - macro_internal macro_switching macro_leakage]} {
    set cell_power($copy) [expr {$total - $macro_internal - $macro_switching - $macro_leakage}]
    if {$cell_power($copy) > $best} {
      set best $cell_power($copy)
      set scope $copy
    }
  }
}
if {$scope eq ""} {
  error "IR FAIL no power figures in $::env(IR_POWER)"
}
set saif [lindex $::env(IR_SAIFS) [lsearch -exact $::env(IR_SCOPES) $scope]]
need_file $saif
read_saif -scope $scope $saif

set macros [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
set lanes [get_cells -quiet -filter "ref_name == ipt_lane" *]

# LANE POWER AT THE TOP
# A lane is a block at the top, so its power comes from the lane's own results: its standard
# cells and its SRAMs' shares. With BIST each lane has one SRAM at 1.5 mW and the rest idle.
if {[llength $lanes] > 0} {
  need_file $::env(IR_LANE_POWER)
  foreach line [split [read [open $::env(IR_LANE_POWER)]] "\n"] {
    if {[regexp {^sram (\S+) (\S+) (\S+)$} $line -> copy macro duty]} {
      set lane [lindex [split $copy /] end]
      set lane_sram($lane) [expr {[info exists lane_sram($lane)] ? $lane_sram($lane) : 0.0}]
      set lane_sram($lane) [expr {$lane_sram($lane) + $sram_mw * 1e-3 * $duty}]
    } elseif {[regexp {^(\S+) \d+ \d+ (\S+ ){3}(\S+) (\S+ ){3}(\S+) (\S+) (\S+)$} $line -> copy - total - macro_internal macro_switching macro_leakage]} {
      set lane_cells([lindex [split $copy /] end]) [expr {$total - $macro_internal - $macro_switching - $macro_leakage}]
    }
  }
}

proc analyze {case sources} {
  global level out
  set result ""
  foreach net {VDD VSS} {
    set csv $::env(IR_OUT).$case.$net.csv
    analyze_power_grid -net $net -vsrc [dict get $sources $net] -voltage_file $csv
    set handle [open $csv]
    gets $handle
    set worst ""
    while {[gets $handle row] >= 0} {
      set fields [split $row ,]
      set volts [lindex $fields end]
      if {![string is double -strict $volts]} {
        error "IR FAIL $case $net: cannot read the voltage in '$row'"
      }
      set drop [expr {$net eq "VDD" ? $::env(IR_SUPPLY_V) - $volts : $volts}]
      if {$worst eq "" || $drop > $worst} {
        set worst $drop
        set place "[lindex $fields 0] at [lindex $fields 3], [lindex $fields 4]"
      }
    }
    close $handle
    if {$worst eq ""} {
      error "IR FAIL $case $net: no pin voltages were written"
    }
    puts $out [format "%s %s %s %.3f %.4f" $level $case $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $::env(IR_SUPPLY_V)}]]
    puts [format "IR %s %s %s worst drop %.3f mV, %.4f%% of the supply, at %s" $level $case $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $::env(IR_SUPPLY_V)}] $place]
  }
}

# SOURCES
# The lane is fed along its supply pins on M6, every 5.4 um. The top is fed from the bumps of
# the sign-off configuration, a 50 um array on M9 with VDD and VSS alternating.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set sources [dict create]
foreach net {VDD VSS} {
  set file $::env(IR_OUT).$net.vsrc
  set handle [open $file w]
  set count 0
  set voltage [expr {$net eq "VDD" ? $::env(IR_SUPPLY_V) : 0.0}]
  if {[llength $lanes] == 0} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
          for {set x [expr {[$box xMin] / double($micron) + 2.7}]} {$x < [$box xMax] / double($micron)} {set x [expr {$x + 5.4}]} {
            puts $handle [format "%.3f, %.3f, 0.288, %.3f" $x $y $voltage]
            incr count
          }
        }
      }
    }
  } else {
    set bump_file [open $::env(IR_BUMPS)]
    set bumps [read $bump_file]
    close $bump_file
    if {![regexp [format {sources\.%s = (\[[^\n]*)} $net] $bumps -> places]} {
      error "IR FAIL no bumps of $net in $::env(IR_BUMPS)"
    }
    foreach {- x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $places] {
      puts $handle [format "%.3f, %.3f, 1.6, %.3f" $x $y $voltage]
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    error "IR FAIL no supply sources found for $net"
  }
  puts "IR $net: $count sources in $file"
  dict set sources $net $file
}

set out [open $::env(IR_OUT) w]
puts $out "# level case net worst_drop_mv worst_drop_pct (standard cells from $scope)"

# FUNCTION
foreach macro $macros {
  set duty $duties($scope,[get_full_name $macro])
  set_pdnsim_inst_power -inst [get_full_name $macro] -power [expr {$sram_mw * 1e-3 * $duty}]
}
foreach lane $lanes {
  set name [get_full_name $lane]
  if {![info exists lane_cells($name)] || ![info exists lane_sram($name)]} {
    error "IR FAIL no full-load power of $name in $::env(IR_LANE_POWER)"
  }
  set_pdnsim_inst_power -inst $name -power [expr {$lane_cells($name) + $lane_sram($name)}]
}
analyze function $sources

# BIST
# At the top every lane holds one SRAM under test. In the lane each SRAM is taken in turn as
# the one under test, since their positions differ.
if {[llength $lanes] > 0} {
  foreach lane $lanes {
    set name [get_full_name $lane]
    set_pdnsim_inst_power -inst $name -power [expr {$lane_cells($name) + $sram_mw * 1e-3}]
  }
  analyze bist $sources
} else {
  set index 0
  foreach tested $macros {
    foreach macro $macros {
      set_pdnsim_inst_power -inst [get_full_name $macro] -power [expr {$macro eq $tested ? $sram_mw * 1e-3 : 0.0}]
    }
    puts $out "# bist_$index tests [get_full_name $tested]"
    analyze bist_$index $sources
    incr index
  }
}
close $out
puts "IR wrote $::env(IR_OUT)"
