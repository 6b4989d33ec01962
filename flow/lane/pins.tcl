set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ports of one interface, bits in ascending order
proc interface_ports {patterns} {
  set block [ord::get_db_block]
  set ports {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[([0-9]+)\]$} $name -> index
        if {![info exists index]} { set index 0 }
        lappend bits [list $index $name]
        unset index
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# west to east as the top's units lie: header dispatch in the west strip,
# host dispatch and the claims unit in the north strip, the completion unit
# in the east strip; reset, bist and test in the middle
set order [concat \
  [interface_ports {hdr_valid hdr_ready hdr_data*}] \
  [interface_ports {op_valid op_ready op_data*}] \
  [interface_ports {claim_down_valid claim_down_ready claim_down_data*}] \
  [interface_ports {rst_n bist_start bist_done bist_fail*}] \
  [interface_ports {scan_en test_mode scan_in* scan_out*}] \
  [interface_ports {claim_up_valid claim_up_ready claim_up_data*}] \
  [interface_ports {claim_oldest_valid claim_oldest_stamp*}] \
  [interface_ports {match_valid match_ready match_data*}]]

# every signal port once
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    lappend signals [$bterm getName]
  }
}
set unplaced {}
foreach name $signals {
  if {$name ni $order} { lappend unplaced $name }
}
if {[llength $unplaced] || [llength $order] != [llength $signals]} {
  utl::error FLW 911 "the pin order misses [llength $unplaced] ports ($unplaced) or names others"
}

# M5 tracks of the north edge, less those under the supply straps
set layer [[ord::get_db_tech] findLayer M5]
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer} {
        lappend blocked [list [expr {[$wire xMin] - $spacing - $half_width}] [expr {[$wire xMax] + $spacing + $half_width}]]
      }
    }
  }
}
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  set free 1
  foreach range $blocked {
    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
      set free 0
      break
    }
  }
  if {$free && $x > [$die xMin] + 2 * $dbu && $x < [$die xMax] - 2 * $dbu} {
    lappend tracks $x
  }
}

# spread evenly over the free tracks
set count [llength $order]
set step [expr {double([llength $tracks]) / $count}]
if {$step < 2} {
  utl::error FLW 912 "$count pins need [expr {2 * $count}] free M5 tracks, the north edge has [llength $tracks]"
}
set top [expr {double([$die yMax]) / $dbu}]
set index 0
foreach name $order {
  set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] $top] -force_to_die_boundary
  incr index
}

# clock at the middle of the west edge, where the top's H tree ends
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M4 -location [list [expr {double([$die xMin]) / $dbu}] $middle] -force_to_die_boundary

puts [format "pins: %d on the north edge, %.1f free M5 tracks apart; clk at the middle of the west edge" \
  $count $step]
