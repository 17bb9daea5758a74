proc need_file {path} {
  if {![file readable $path]} {
    error "POWER FAIL cannot read $path"
  }
}

foreach name {POWER_LEVEL POWER_LAYOUT POWER_LIBS POWER_SDC POWER_SAIFS POWER_SCOPES POWER_OUT POWER_MIN_COVERAGE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "POWER FAIL $name is not set"
  }
}

# LIBRARIES AND LAYOUT
foreach library $::env(POWER_LIBS) {
  need_file $library
  read_liberty $library
}

set layout $::env(POWER_LAYOUT)
need_file $layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(POWER_LEFS) {
    need_file $lef
    read_lef $lef
  }
  read_def $layout
}

# The hand-off constraints name the library of their input drivers. The name is dropped and
# the drivers taken from the typical library that is read here, because constraints of another
# corner would need a second copy of those cells with that corner's delays.
need_file $::env(POWER_SDC)
set handle [open $::env(POWER_SDC)]
set constraints [regsub -all -- {-library \S+ } [read $handle] ""]
close $handle
set typical_sdc $::env(POWER_OUT).sdc
set handle [open $typical_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $typical_sdc

# PARASITICS
# A placed database has no extraction, so its wires are estimated from the placement.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  need_file $::env(POWER_SPEF)
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted"
} else {
  need_file $::env(POWER_RC)
  source $::env(POWER_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ACTIVITY AND POWER
# Every scope is one copy of this level in the flat simulation, with a SAIF of its own. Each
# read gives every pin of the level its activity again, so one session serves all copies.
if {[llength $::env(POWER_SCOPES)] != [llength $::env(POWER_SAIFS)]} {
  error "POWER FAIL [llength $::env(POWER_SCOPES)] scopes for [llength $::env(POWER_SAIFS)] activity files"
}
set corner [sta::cmd_corner]
set macros [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
set out [open $::env(POWER_OUT) w]
puts $out "# level $::env(POWER_LEVEL), parasitics $parasitics"
puts $out "# scope pins annotated internal_w switching_w leakage_w total_w sequential_w combinational_w clock_w macro_internal_w macro_switching_w macro_leakage_w"

foreach scope $::env(POWER_SCOPES) saif $::env(POWER_SAIFS) {
  need_file $saif
  read_saif -scope $scope $saif

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set pins 0
  set annotated 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      incr pins $count
      if {$origin eq "saif"} {
        incr annotated $count
      }
    }
  }
  if {$pins == 0} {
    error "POWER FAIL $scope: the activity annotation cannot be read"
  }
  set coverage [expr {100.0 * $annotated / $pins}]
  if {$coverage < $::env(POWER_MIN_COVERAGE)} {
    error [format "POWER FAIL %s: the activity covers %.1f%% of %d pins, under %s%%" $scope $coverage $pins $::env(POWER_MIN_COVERAGE)]
  }

  puts "POWER scope $scope"
  report_power
  set figures [sta::design_power $corner]
  if {[llength $figures] != 24} {
    error "POWER FAIL $scope: the power figures cannot be read"
  }
  lassign $figures internal switching leakage total \
    seq_internal seq_switching seq_leakage sequential \
    comb_internal comb_switching comb_leakage combinational \
    clock_internal clock_switching clock_leakage clock \
    macro_internal macro_switching macro_leakage macro
  puts $out [format "%s %d %d %.6e %.6e %.6e %.6e %.6e %.6e %.6e %.6e %.6e %.6e" $scope $pins $annotated \
    $internal $switching $leakage $total $sequential $combinational $clock $macro_internal $macro_switching $macro_leakage]

  # SRAM ENABLES
  # The duty of ce_in is the share of cycles in which the macro is enabled, since the pin
  # changes only after a clock edge in a simulation without delays. The exact duty comes from
  # the activity files, and the annotated one, rounded to 0.001, must agree with it.
  if {[llength $macros] > 0 && ![info exists enables]} {
    need_file $::env(POWER_SRAMS)
    set handle [open $::env(POWER_SRAMS)]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^sram (\S+) (\S+) (\S+)$} $line -> copy name duty]} {
        set enables($copy,$name) $duty
      }
    }
    close $handle
  }
  foreach macro $macros {
    set name [get_full_name $macro]
    lassign [get_property [get_pins -quiet $name/ce_in] activity] toggles duty origin
    if {$origin ne "saif"} {
      error "POWER FAIL $scope: $name/ce_in has no activity of its own"
    }
    if {![info exists enables($scope,$name)]} {
      error "POWER FAIL $scope: no enable duty of $name in $::env(POWER_SRAMS)"
    }
    if {abs($enables($scope,$name) - $duty) > 0.001} {
      error "POWER FAIL $scope: $name/ce_in duty $duty annotated against $enables($scope,$name) simulated"
    }
    puts $out [format "sram %s %s %.6f" $scope $name $enables($scope,$name)]
  }
}
close $out
puts "POWER wrote $::env(POWER_OUT)"
