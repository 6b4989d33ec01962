# procedures of the engine's clock balance, shared by the tree stage and the ECO
# round's trim on extracted parasitics; the region roots are found by name

# placement estimates after each change in the tree stage; the ECO round times the
# extracted wires, which a new cell next to its driver changes little
proc engine_update_parasitics { } {
  if { $::engine_clock_estimate } {
    estimate_parasitics -placement
  }
}

# the region roots, from the names that the trunk script gave them
proc engine_find_roots { } {
  set ::engine_clock_roots [dict create]
  set ::engine_clock_gate_roots [dict create]
  set ::engine_clock_memory_roots [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [regexp {^clock_root_([a-z]+)$} [$net getName] -> region] } {
      dict set ::engine_clock_roots $region [$net getName]
    } elseif { [regexp {^clock_gates_([a-z]+)$} [$net getName] -> region] } {
      dict set ::engine_clock_gate_roots $region [$net getName]
    } elseif { [regexp {^clock_memories_([a-z]+)$} [$net getName] -> region] } {
      dict set ::engine_clock_memory_roots $region [$net getName]
    }
  }
  if { [dict size $::engine_clock_roots] == 0 } {
    utl::error FLW 914 "no region roots clock_root_* in the design"
  }
}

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

# flops below a net, through repeaters and, if asked, clock gates; arrivals in ps
proc engine_flop_arrivals { net through_gates } {
  set arrivals {}
  foreach leaf [engine_tree_nets $net $through_gates] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] != "INPUT" || [engine_is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      if { [[$inst getMaster] getType] == "BLOCK" } {
        continue
      }
      lappend arrivals [engine_rise_arrival [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $arrivals
}

proc engine_mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# free flops below a region's root and gated flops below its clock gates' root, arrivals in ps
proc engine_region_arrivals { region } {
  set block [ord::get_db_block]
  sta::find_timing
  set free [engine_flop_arrivals [$block findNet [dict get $::engine_clock_roots $region]] 0]
  set gated {}
  if { [dict exists $::engine_clock_gate_roots $region] } {
    set gated [engine_flop_arrivals [$block findNet [dict get $::engine_clock_gate_roots $region]] 1]
  }
  return [list $free $gated]
}

proc engine_region_latency { region } {
  lassign [engine_region_arrivals $region] free gated
  return [engine_mean [concat $free $gated]]
}

proc engine_region_report { region } {
  lassign [engine_region_arrivals $region] free gated
  set line "engine clock: $region"
  foreach kind {free gated} arrivals [list [lsort -real $free] [lsort -real $gated]] {
    if { [llength $arrivals] } {
      append line " $kind [llength $arrivals] flops [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]]\
        mean [format %.1f [engine_mean $arrivals]] ps"
    }
  }
  puts $line
}

# the input net of the repeater that drives a net, or NULL at a root
proc engine_parent_net { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![engine_is_repeater [$driver getInst]] } {
    return "NULL"
  }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc engine_gate_output { iterm } {
  foreach out [[$iterm getInst] getITerms] {
    if { [$out getIoType] == "OUTPUT" } {
      return [$out getNet]
    }
  }
  return "NULL"
}

# clock inputs of the gates on a gate root's tree, each with the mean arrival of its flops
proc engine_gate_groups { gate_root } {
  set groups {}
  sta::find_timing
  foreach net [engine_tree_nets $gate_root 0] {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "INPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set arrivals [engine_flop_arrivals [engine_gate_output $iterm] 1]
        lappend groups [list $iterm [engine_mean $arrivals] [llength $arrivals]]
      }
    }
  }
  return $groups
}

# one delay cell between a net of the trunk, H or taps and every load of it, placed
# at its driver, or at its first load where the net runs far to its loads; the fixed
# clock cells and nets are freed for the insertion alone
proc engine_delay_loads { net_name cell buffer_name { loads {} } { at driver } } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if { [llength $loads] == 0 } {
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  }
  set cells [get_cells -of_objects $loads]
  set place [[[$net getFirstOutput] getInst] getLocation]
  if { $at == "loads" } {
    set place [[$block findInst [get_full_name [lindex $cells 0]]] getLocation]
  }
  unset_dont_touch [get_nets $net_name]
  unset_dont_touch $cells
  set delay [insert_buffer -load_pins $loads -buffer_cell $cell \
    -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
    -buffer_name $buffer_name]
  set_dont_touch [get_nets $net_name]
  set_dont_touch $cells
  set_dont_touch $delay
  engine_update_parasitics
  return $delay
}

# the net that drives a root buffer's input
proc engine_root_input { buffer } {
  return [[[[ord::get_db_block] findInst $buffer] findITerm A] getNet]
}

proc engine_lane_latency { } {
  sta::find_timing
  set latency 0.0
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set latency [expr { $latency + [engine_rise_arrival $name/clk] / 4 }]
  }
  return $latency
}

# each region's free flops and its clock gates hang on roots of their own, side by side
# at the end of the region's tap. The earlier of the two gets delay ahead of its root
# buffer until their mean arrivals lie within the tolerance. These delay cells, and
# those ahead of both roots below, drive one or two buffer inputs, so they are sized
# for that load and not like the tree's leaf buffers.
proc engine_balance_free_gated { } {
  set block [ord::get_db_block]
  foreach region [dict keys $::engine_clock_gate_roots] {
    engine_region_report $region
    set added 0
    while { $added < $::env(ENGINE_CLOCK_BALANCE_LIMIT) } {
      lassign [engine_region_arrivals $region] free gated
      set difference [expr { [engine_mean $gated] - [engine_mean $free] }]
      if { abs($difference) <= $::env(ENGINE_CLOCK_BALANCE_TOLERANCE) } {
        break
      }
      set early [expr { $difference > 0 ? "root" : "gates" }]
      set input [engine_root_input clock_${early}_${region}_buffer]
      set loads [get_pins -of_objects [get_nets [$input getName]] -filter "direction == input"]
      if { [llength $loads] > 1 } {
        # the first cell goes between the shared tap and this root alone
        unset_dont_touch [get_nets [$input getName]]
        unset_dont_touch [get_cells clock_${early}_${region}_buffer]
        set place [[$block findInst clock_${early}_${region}_buffer] getLocation]
        set delay [insert_buffer -load_pins [get_pins clock_${early}_${region}_buffer/A] \
          -buffer_cell $::env(ENGINE_CLOCK_PIN_DELAY_BUFFER) \
          -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
          -buffer_name clock_delay_${region}_$early]
        set_dont_touch [get_nets [$input getName]]
        set_dont_touch [get_cells clock_${early}_${region}_buffer]
        set_dont_touch $delay
        engine_update_parasitics
      } else {
        engine_delay_loads [$input getName] $::env(ENGINE_CLOCK_PIN_DELAY_BUFFER) clock_delay_${region}_$early
      }
      incr added
    }
    puts "engine clock: $region free and gated flops balanced with $added delay cells"
    engine_region_report $region
  }
}

# top registers balanced to the lanes' mean register latency, whose flops lie the
# lane's own mean latency behind its clock pin
proc engine_balance_lanes { } {
  set block [ord::get_db_block]
  if { ![regexp {^[0-9.]+$} $::env(ENGINE_LANE_CLOCK_LATENCY)] } {
    utl::error FLW 912 "no mean flop latency of the lane: '$::env(ENGINE_LANE_CLOCK_LATENCY)'"
  }
  set lane_latency [engine_lane_latency]
  set target [expr { $lane_latency + $::env(ENGINE_LANE_CLOCK_LATENCY) }]
  puts "engine clock: lane pins at [format %.1f $lane_latency] ps, lane registers at [format %.1f $target] ps"

  # regions later than the lanes' registers: delay goes into both legs of the H at once,
  # which keeps the four lane pins together, until the lanes' registers are as late as
  # the latest region. These cells drive both legs across the channel.
  # a region of a few flops (the west strip holds two) does not hold the whole clock back
  set latest 0.0
  foreach region [dict keys $::engine_clock_roots] {
    lassign [engine_region_arrivals $region] free gated
    if { [llength $free] + [llength $gated] >= $::env(ENGINE_CLOCK_REGION_MIN_FLOPS) } {
      set latest [expr { max($latest, [engine_mean [concat $free $gated]]) }]
    }
  }
  set added 0
  while { $latest - $target > $::env(ENGINE_CLOCK_BALANCE_TOLERANCE) && $added < $::env(ENGINE_CLOCK_BALANCE_LIMIT) } {
    set legs [engine_root_input clock_h_west_buffer]
    engine_delay_loads [$legs getName] $::env(ENGINE_CLOCK_DELAY_BUFFER) clock_delay_lanes \
      [get_pins {clock_h_west_buffer/A clock_h_east_buffer/A}]
    incr added
    set lane_latency [engine_lane_latency]
    set target [expr { $lane_latency + $::env(ENGINE_LANE_CLOCK_LATENCY) }]
  }
  puts "engine clock: latest region at [format %.1f $latest] ps; lane pins at [format %.1f $lane_latency] ps,\
    lane registers at [format %.1f $target] ps after $added delay buffers in the H"

  # regions earlier than the lanes' registers: delay ahead of both of the region's roots
  foreach region [dict keys $::engine_clock_roots] {
    set added 0
    set latency [engine_region_latency $region]
    if { $latency == 0.0 } {
      utl::error FLW 913 "no registers under the $region root"
    }
    while { $target - $latency > $::env(ENGINE_CLOCK_BALANCE_TOLERANCE) && $added < $::env(ENGINE_CLOCK_BALANCE_LIMIT) } {
      # the tap's last net, which feeds both roots or the first delay cell of one
      set tap [engine_root_input clock_root_${region}_buffer]
      while { [[[$tap getFirstOutput] getInst] getName] != "" && [string match clock_delay_${region}_* [[[$tap getFirstOutput] getInst] getName]] } {
        set tap [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
      }
      engine_delay_loads [$tap getName] $::env(ENGINE_CLOCK_PIN_DELAY_BUFFER) clock_delay_$region {} loads
      incr added
      set latency [engine_region_latency $region]
    }
    puts "engine clock: $region registers at [format %.1f $latency] ps after $added delay cells,\
      [format %+.1f [expr { $latency - $target }]] ps from the lanes' registers"
    engine_region_report $region
  }
}

# clock pins of the memories below a root, arrivals in ps
proc engine_memory_arrivals { root } {
  set arrivals {}
  foreach net [engine_tree_nets $root 0] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm getIoType] == "INPUT" && [$master getType] == "BLOCK" && [$master getName] != "match_lane" } {
        lappend arrivals [engine_rise_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $arrivals
}

# each region's memories, on a root of their own beside the flops' roots, get delay
# ahead of their root buffer until their mean arrival lies within the tolerance of the
# region's free flops; the tree builder gives them a shallow tree, so they come early
proc engine_balance_memories { } {
  set block [ord::get_db_block]
  foreach region [dict keys $::engine_clock_memory_roots] {
    set root [$block findNet [dict get $::engine_clock_memory_roots $region]]
    set added 0
    while { $added < $::env(ENGINE_CLOCK_BALANCE_LIMIT) } {
      sta::find_timing
      set free [engine_mean [engine_flop_arrivals [$block findNet [dict get $::engine_clock_roots $region]] 0]]
      set memories [engine_mean [engine_memory_arrivals $root]]
      if { $free - $memories <= $::env(ENGINE_CLOCK_BALANCE_TOLERANCE) } {
        break
      }
      set input [engine_root_input clock_memories_${region}_buffer]
      unset_dont_touch [get_nets [$input getName]]
      unset_dont_touch [get_cells clock_memories_${region}_buffer]
      set place [[$block findInst clock_memories_${region}_buffer] getLocation]
      set delay [insert_buffer -load_pins [get_pins clock_memories_${region}_buffer/A] \
        -buffer_cell $::env(ENGINE_CLOCK_PIN_DELAY_BUFFER) \
        -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
        -buffer_name clock_delay_${region}_memories]
      set_dont_touch [get_nets [$input getName]]
      set_dont_touch [get_cells clock_memories_${region}_buffer]
      set_dont_touch $delay
      engine_update_parasitics
      incr added
    }
    puts "engine clock: $region memories at [format %.1f $memories] ps, free flops at [format %.1f $free] ps,\
      after $added delay cells"
  }
}
