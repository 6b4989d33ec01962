proc engine_is_repeater { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

# nets of the tree below a root net, through buffers and, if asked, clock gates
proc engine_tree_nets { root through_gates } {
  set nets [list $root]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set gate [string match ICG* [[$inst getMaster] getName]]
      if { ![engine_is_repeater $inst] && !($gate && $through_gates) } {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out getIoType] == "OUTPUT" && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc engine_rise_arrival { pin_name } {
  foreach vertex [[get_pins $pin_name] vertices] {
    if { $vertex != "NULL" } {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if { $path != "NULL" } {
        return [expr { [$path arrival] * 1e12 }]
      }
    }
  }
  utl::error FLW 911 "no clock arrival at $pin_name"
}

# mean latency in ps of the registers below a root net
proc engine_mean_latency { root } {
  set sum 0.0
  set count 0
  sta::find_timing
  foreach net [engine_tree_nets $root 1] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] != "INPUT" || [engine_is_repeater $inst] } {
        continue
      }
      if { [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set sum [expr { $sum + [engine_rise_arrival [$inst getName]/[[$iterm getMTerm] getName]] }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memories hang on the leaf of their region's register tree nearest to their clock pin
foreach entry $::engine_memory_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [[$block findInst $inst_name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 1e18
  set nets {}
  foreach root [dict values $::engine_clock_roots] {
    lappend nets {*}[engine_tree_nets [$block findNet $root] 0]
  }
  foreach net $nets {
    set leaf 0
    foreach load [$net getITerms] {
      if { [$load getIoType] == "INPUT" && ![engine_is_repeater [$load getInst]] } {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if { !$leaf || $driver == "NULL" } {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr { abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) \
      + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "engine clock: $inst_name/$pin_name on [$best getName]"
}
estimate_parasitics -placement

# leaf nets of a region: the nets of its tree, gated branches included, that drive flops,
# with the mean arrival of those flops
proc engine_leaf_latencies { root } {
  set leaves {}
  sta::find_timing
  foreach net [engine_tree_nets $root 1] {
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] != "INPUT" || [engine_is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      if { [[$inst getMaster] getType] == "BLOCK" } {
        continue
      }
      set sum [expr { $sum + [engine_rise_arrival [$inst getName]/[[$iterm getMTerm] getName]] }]
      incr count
    }
    if { $count } {
      lappend leaves [list [$net getName] [expr { $sum / $count }] $count]
    }
  }
  return $leaves
}

# inside each region the flops behind clock gates come about 95 ps after the free ones, since
# the gate and the tree below it come on top (engine-004). Leaf nets more than the tolerance
# before the region's upper quartile of flops get a delay buffer between their driver and
# their flops, a pass at a time.
foreach region [dict keys $::engine_clock_roots] {
  set root [$block findNet [dict get $::engine_clock_roots $region]]
  set arrivals {}
  foreach leaf [engine_leaf_latencies $root] {
    lassign $leaf name latency count
    lappend arrivals {*}[lrepeat $count $latency]
  }
  set arrivals [lsort -real $arrivals]
  set quartile [lindex $arrivals [expr { int(0.75 * [llength $arrivals]) }]]
  for { set pass 0 } { $pass < $::env(ENGINE_CLOCK_LEAF_PASSES) } { incr pass } {
    set leaves [engine_leaf_latencies $root]
    set lifted 0
    foreach leaf $leaves {
      lassign $leaf name latency count
      if { $quartile - $latency <= $::env(ENGINE_CLOCK_BALANCE_TOLERANCE) } {
        continue
      }
      set net [$block findNet $name]
      set place [[[$net getFirstOutput] getInst] getLocation]
      set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
      insert_buffer -load_pins $loads -buffer_cell $::env(ENGINE_CLOCK_LEAF_BUFFER) \
        -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
        -buffer_name clock_leaf_delay_$region -net_name ${name}_delayed
      incr lifted
    }
    puts "engine clock: $region pass $pass, upper quartile [format %.1f $quartile] ps, [llength $leaves] leaf nets,\
      $lifted delayed"
    if { $lifted == 0 } {
      break
    }
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# top registers balanced to the lanes' mean register latency: delay is added at each tap root
if { ![regexp {^[0-9.]+$} $::env(ENGINE_LANE_CLOCK_LATENCY)] } {
  utl::error FLW 912 "no mean flop latency of the lane: '$::env(ENGINE_LANE_CLOCK_LATENCY)'"
}
proc engine_lane_latency { } {
  sta::find_timing
  set latency 0.0
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set latency [expr { $latency + [engine_rise_arrival $name/clk] / 4 }]
  }
  return $latency
}
set lane_latency [engine_lane_latency]
set target [expr { $lane_latency + $::env(ENGINE_LANE_CLOCK_LATENCY) }]
puts "engine clock: lane pins at [format %.1f $lane_latency] ps, lane registers at [format %.1f $target] ps"

# the north and east trees span whole strips and can end later than the lanes'
# registers. Delay then goes into both legs of the H at once, which keeps the
# four lane pins together, until the lanes' registers are as late as the latest region.
set latest 0.0
foreach region [dict keys $::engine_clock_roots] {
  set latest [expr { max($latest, [engine_mean_latency [$block findNet [dict get $::engine_clock_roots $region]]]) }]
}
set legs [get_pins {clock_h_west_buffer/A clock_h_east_buffer/A}]
set leg_buffers [get_cells {clock_h_west_buffer clock_h_east_buffer}]
set bar [get_nets clock_h_bar]
set place [[$block findInst clock_h_centre] getLocation]
set added 0
unset_dont_touch $bar
unset_dont_touch $leg_buffers
while { $latest - $target > $::env(ENGINE_CLOCK_BALANCE_TOLERANCE) && $added < $::env(ENGINE_CLOCK_BALANCE_LIMIT) } {
  set delay [insert_buffer -load_pins $legs -buffer_cell $::env(ENGINE_CLOCK_DELAY_BUFFER) \
    -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
    -buffer_name clock_delay_lanes -net_name clock_h_delayed]
  set_dont_touch $delay
  incr added
  estimate_parasitics -placement
  set lane_latency [engine_lane_latency]
  set target [expr { $lane_latency + $::env(ENGINE_LANE_CLOCK_LATENCY) }]
}
set_dont_touch $bar
set_dont_touch $leg_buffers
puts "engine clock: latest region at [format %.1f $latest] ps; lane pins at [format %.1f $lane_latency] ps,\
  lane registers at [format %.1f $target] ps after $added delay buffers in the H"
set delays {}
foreach region [dict keys $::engine_clock_roots] {
  set root [$block findNet [dict get $::engine_clock_roots $region]]
  set driver [[$root getFirstOutput] getInst]
  set place [$driver getLocation]
  set added 0
  set latency [engine_mean_latency $root]
  if { $latency == 0.0 } {
    utl::error FLW 913 "no registers under the $region root"
  }
  puts "engine clock: $region registers at [format %.1f $latency] ps from the tree builder"
  while { $target - $latency > $::env(ENGINE_CLOCK_BALANCE_TOLERANCE) && $added < $::env(ENGINE_CLOCK_BALANCE_LIMIT) } {
    set loads [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"]
    set delay [insert_buffer -load_pins $loads -buffer_cell $::env(ENGINE_CLOCK_DELAY_BUFFER) \
      -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
      -buffer_name clock_delay_$region]
    lappend delays $delay
    incr added
    estimate_parasitics -placement
    set latency [engine_mean_latency $root]
  }
  puts "engine clock: $region registers at [format %.1f $latency] ps after $added delay buffers,\
    [format %+.1f [expr { $latency - $target }]] ps from the lanes' registers"
}
foreach delay $delays {
  set_dont_touch $delay
}
detailed_placement

# port budgets follow the tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
