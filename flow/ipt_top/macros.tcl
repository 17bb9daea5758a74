set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# FIND THE LANES
# The lane number is the last number in the instance name.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ipt_lane"} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> lane]} {
    error "no lane number in [$inst getName]"
  }
  dict set lanes $lane $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  error "expected lanes 0 to 7, found [lsort -integer [dict keys $lanes]]"
}

# SIZES
set master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$master getWidth] / double($dbu)}]
set lane_height [expr {[$master getHeight] / double($dbu)}]
set south_y $core_ly
set north_y [expr {$core_ly + $lane_height + $::env(SPINE_HEIGHT)}]

# Lane origins are on a multiple of 0.432 um, which holds both the M5 track pitch (0.048) and the
# site width (0.054), so the lane's pins meet the top's tracks.
set grid 0.432

# PLACE THE LANES
# Lane k is column k/2 and row k%2. Even lanes are north (R0) and odd lanes south (MX), so
# every lane's port edge faces the spine. Column 0 is next to the head. The columns stand at
# one pitch, which the top's M7 straps divide evenly (pdn.tcl).
set first_x [expr {ceil(($core_lx + $::env(HEAD_WIDTH) + $::env(CHANNEL_WIDTH)) / $grid) * $grid}]
set column_pitch [expr {ceil(($lane_width + $::env(CHANNEL_WIDTH)) / $grid) * $grid}]
set core_ux [expr {[$core xMax] / double($dbu)}]
if {$first_x + 3 * $column_pitch + $lane_width > $core_ux} {
  error "the lanes end east of the core ([expr {$first_x + 3 * $column_pitch + $lane_width}] > $core_ux um)"
}
dict for {lane inst} $lanes {
  set column [expr {$lane / 2}]
  set x [expr {$first_x + $column * $column_pitch}]
  if {$lane % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}
