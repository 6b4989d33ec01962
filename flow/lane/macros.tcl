set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# macro pins lie on M4 tracks when the origin is on the M4 pitch
set grid [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]

# list macros by their place in the data flow: the posted pair south, the
# unexpected pair north, _lo at the west edge mirrored so that its pins face
# east, _hi at the east edge in R0, both pin edges facing the walkers between
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(posted|unexpected)_(lo|hi)} $name -> list half]} {
    utl::error FLW 901 "macro $name belongs to no list"
  }
  if {[dict exists $placed $list$half]} {
    utl::error FLW 902 "macros $name and [dict get $placed $list$half] both hold ${list}_$half"
  }
  dict set placed $list$half $name

  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$list eq "posted"} {
    set y [expr {ceil($core_ly / $grid) * $grid}]
  } else {
    set y [expr {floor(($core_uy - $height) / $grid) * $grid}]
  }
  if {$half eq "lo"} {
    set x $core_lx
    set orient MY
  } else {
    set x [expr {$core_ux - $width}]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
if {[dict size $placed] != 4} {
  utl::error FLW 903 "found [dict size $placed] list macros, not four"
}

dict for {role name} $placed {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macro %s: %s at (%.3f, %.3f) %s" $role $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
