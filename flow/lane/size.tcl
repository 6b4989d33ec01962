set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# the die is sized from the netlist, so that cells, taps and macros fill
# LANE_UTILIZATION percent of the core once the next step has swapped each
# DFFHQN for its larger scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    set master [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# taps: one every 25 um of each row, and one at each end
set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]]

set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
set aspect $::env(LANE_ASPECT)
set margin $::env(LANE_CORE_MARGIN)

# repair, the clock tree and hold buffers add to the synthesized cells, and the
# target holds for the routed lane
set synthesized_area $cell_area
set cell_area [expr {$cell_area * (1.0 + $::env(LANE_CELL_GROWTH) / 100.0)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$core_height * $aspect}]
  set taps [expr {$core_height / $row_height * (ceil($core_width / 25.0) + 1)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# the die keeps the aspect and the core lies LANE_CORE_MARGIN inside it:
# (aspect h - 2 margin) (h - 2 margin) = core area
set b [expr {2 * $margin * (1 + $aspect)}]
set c [expr {4 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
puts [format "lane size: %.3f um tall from the netlist" $die_height]

# the outline is frozen: the die keeps its height whatever the netlist asks,
# and the routed utilization is checked against the target instead
if {[info exists ::env(LANE_DIE_HEIGHT)] && $::env(LANE_DIE_HEIGHT) ne ""} {
  set die_height $::env(LANE_DIE_HEIGHT)
}
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$die_height * $aspect}]
set sites [expr {round(($die_width - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "lane size: cells %.1f um2 (%d flops as scan flops), %.1f um2 with growth, macros %.1f um2, taps about %.1f um2" \
  $synthesized_area $flops $cell_area $macro_area [expr {$taps * $tap_area}]]
puts [format "lane size: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% at the floorplan" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($synthesized_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]
