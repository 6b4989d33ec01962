# Flat clock report of the engine: the top's netlist with every lane's own netlist and
# parasitics, read by scripts/flat_design.tcl, one corner a session, in the functional
# mode with the constraints' derates. Budgets are checked in ps; the script exits 1 when
# one is missed or a figure cannot be made.

set budgets [dict create \
  trunk_and_h 250 \
  lane_tree 250 \
  lane_pin_spread 15 \
  lane_skew 25 \
  insertion 595 \
  flat_skew 100]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

source [file join [file dirname [info script]] flat_design.tcl]
set corner $flat_corner

proc arrival { pin min_max } {
  foreach vertex [$pin vertices] {
    if { $vertex != "NULL" } {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
      if { $path != "NULL" } {
        return [expr { [$path arrival] * 1e12 }]
      }
    }
  }
  puts "FAIL arrival: none at [get_full_name $pin]"
  exit 1
}

# a lane's clock pin is hierarchical when the lane is flat: take its first leaf inside
proc lane_pin_arrival { lane } {
  set inside {}
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    if { [string match $lane/* [get_full_name $pin]] && [get_property $pin direction] == "input"
         && ![get_property $pin is_hierarchical] } {
      lappend inside $pin
    }
  }
  if { [llength $inside] == 0 } {
    puts "FAIL arrival: no leaf pin on $lane/clk"
    exit 1
  }
  set latest 0.0
  foreach pin $inside {
    set latest [expr { max($latest, [arrival $pin max]) }]
  }
  return $latest
}

proc summary { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end] [expr { $sum / [llength $values] }]]
}

set failed 0
proc figure { name value budget } {
  set line [format "%-22s %8.1f ps" $name $value]
  if { $budget != "" } {
    if { $value <= $budget } {
      append line "   budget $budget, met"
    } else {
      append line "   budget $budget, MISSED"
      incr ::failed
    }
  }
  puts $line
}

sta::find_timing
set lane_pins {}
foreach lane $lanes {
  lappend lane_pins [lane_pin_arrival $lane]
}

# registers of the core clock, flat, split by level
set late [dict create top {}]
set early [dict create top {}]
foreach lane $lanes {
  dict set late $lane {}
  dict set early $lane {}
}
set ::latest [dict create]
set ::earliest [dict create]
set registers [all_registers -clock clk -edge_triggered -clock_pins]
if { [llength $registers] == 0 } {
  puts "FAIL registers: no register of clk found"
  exit 1
}
foreach pin $registers {
  set owner top
  foreach lane $lanes {
    if { [string match $lane/* [get_full_name $pin]] } {
      set owner $lane
    }
  }
  set value [arrival $pin max]
  dict lappend late $owner $value
  dict lappend early $owner [arrival $pin min]
  if { ![dict exists $::latest $owner] || $value > [lindex [dict get $::latest $owner] 1] } {
    dict set ::latest $owner [list [get_full_name $pin] $value]
  }
  if { ![dict exists $::earliest $owner] || $value < [lindex [dict get $::earliest $owner] 1] } {
    dict set ::earliest $owner [list [get_full_name $pin] $value]
  }
}
dict for {owner entry} $::earliest {
  puts [format "%-8s earliest %s at %.1f ps, latest %s at %.1f ps" $owner {*}$entry {*}[dict get $::latest $owner]]
}

puts "clock report, corner $corner, [llength $registers] registers of clk"
set lane_means {}
set lane_tree 0.0
set lane_skew 0.0
foreach lane $lanes pin_arrival $lane_pins {
  if { [llength [dict get $late $lane]] == 0 } {
    puts "FAIL registers: none inside $lane; is its netlist linked?"
    exit 1
  }
  lassign [summary [dict get $late $lane]] low high mean
  lappend lane_means $mean
  set lane_tree [expr { max($lane_tree, $mean - $pin_arrival) }]
  set lane_skew [expr { max($lane_skew, $high - $low) }]
  puts [format "%-8s pin %6.1f  registers %6.1f to %6.1f, mean %6.1f ps, %d registers" \
    $lane $pin_arrival $low $high $mean [llength [dict get $late $lane]]]
}
lassign [summary [dict get $late top]] top_low top_high top_mean
puts [format "%-8s registers %6.1f to %6.1f, mean %6.1f ps, %d registers" \
  top $top_low $top_high $top_mean [llength [dict get $late top]]]

# the top's registers by the region root above them, free or behind a clock gate; the
# walk goes down from the roots through buffers and gates
proc region_walk { net region gated } {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [regexp {^(BUF|INV|HB|ICG)} $master] } {
      set next $gated
      if { [string match ICG* $master] } {
        set next gated
      }
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set out_net [get_nets -quiet -of_objects $out]
        if { $out_net != "" } {
          region_walk $out_net $region $next
        }
      }
    } elseif { [get_property $pin is_register_clock] } {
      dict lappend ::regions "$region $gated" [arrival $pin max]
    }
  }
}
set ::regions [dict create]
foreach net [get_nets -quiet {clock_root_* clock_gates_* clock_memories_*}] {
  regexp {^clock_(root|gates|memories)_([a-z]+)$} [get_full_name $net] -> kind region
  region_walk $net $region [expr { $kind == "memories" ? "memories" : "free" }]
}
if { [dict size $::regions] == 0 } {
  puts "FAIL regions: no register below the top's region roots"
  exit 1
}
foreach key [lsort [dict keys $::regions]] {
  lassign [summary [dict get $::regions $key]] low high mean
  puts [format "%-14s registers %6.1f to %6.1f, mean %6.1f ps, %d registers" $key $low $high $mean \
    [llength [dict get $::regions $key]]]
}

lassign [summary $lane_pins] pin_low pin_high pin_mean
lassign [summary $lane_means] mean_low mean_high lanes_mean
set all_late {}
set all_early {}
dict for {owner values} $late {
  lappend all_late {*}$values
}
dict for {owner values} $early {
  lappend all_early {*}$values
}
lassign [summary $all_late] late_low late_high late_mean
lassign [summary $all_early] early_low early_high early_mean

figure trunk_and_h $pin_high [dict get $budgets trunk_and_h]
figure lane_pin_spread [expr { $pin_high - $pin_low }] [dict get $budgets lane_pin_spread]
figure lane_tree $lane_tree [dict get $budgets lane_tree]
figure lane_skew $lane_skew [dict get $budgets lane_skew]
figure top_minus_lanes [expr { $top_mean - $lanes_mean }] ""
figure insertion $late_high [dict get $budgets insertion]
figure insertion_early $early_low ""
figure latency_spread [expr { $late_high - $late_low }] ""

# skew between registers of clk that talk, with the common path's pessimism removed; the
# report adds the clock uncertainty, which is taken out again for the budget
# The clock gates' enable checks are left out of the skew: their clock pins sit ahead of
# the gate and the tree below it by design, a gate and a tree earlier than the flops, and
# sign-off times the checks themselves as setup and hold.
set skew 0.0
foreach gate_cell [get_lib_cells -quiet */ICG*] {
  foreach enable {ENA SE} {
    set_disable_timing -from CLK -to $enable $gate_cell
  }
}
foreach check {setup hold} {
  close [file tempfile report]
  report_clock_skew -$check -digits 1 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  file delete $report
  puts $text
  set start [string first "Clock clk\n" $text]
  set section [lindex [split [string map [list "\n\n" \x01] [string range $text $start end]] \x01] 0]
  if { $start < 0 || ![regexp {(-?[0-9.]+) clock uncertainty} $section -> margin]
       || ![regexp "(-?\[0-9.\]+) $check skew" $section -> value] } {
    puts "FAIL skew: no $check skew of clk in the report"
    exit 1
  }
  set skew [expr { max($skew, abs($value) - abs($margin)) }]
}
figure flat_skew $skew [dict get $budgets flat_skew]

puts "[expr { 6 - $failed }] passed, $failed failed[expr { $flat_failed ? ", and $flat_failed input failures" : "" }]"
exit [expr { $failed + $flat_failed > 0 }]
