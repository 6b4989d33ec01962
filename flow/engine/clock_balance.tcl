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
  set region [expr { $y >= [[[$block findInst u_lane2] getBBox] yMax] ? "north" : "east" }]
  set best ""
  set best_distance 1e18
  foreach net [engine_tree_nets [$block findNet [dict get $::engine_clock_roots $region]] 0] {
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

# top registers balanced to the lanes' mean register latency: delay is added at each tap root
if { ![regexp {^[0-9.]+$} $::env(ENGINE_LANE_CLOCK_LATENCY)] } {
  utl::error FLW 912 "no mean flop latency of the lane: '$::env(ENGINE_LANE_CLOCK_LATENCY)'"
}
sta::find_timing
set lane_latency 0.0
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane_latency [expr { $lane_latency + [engine_rise_arrival $name/clk] / 4 }]
}
set target [expr { $lane_latency + $::env(ENGINE_LANE_CLOCK_LATENCY) }]
puts "engine clock: lane pins at [format %.1f $lane_latency] ps, lane registers at [format %.1f $target] ps"
set delays {}
foreach region {west north east} {
  set root [$block findNet [dict get $::engine_clock_roots $region]]
  set driver [[$root getFirstOutput] getInst]
  set place [$driver getLocation]
  set added 0
  set latency [engine_mean_latency $root]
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
