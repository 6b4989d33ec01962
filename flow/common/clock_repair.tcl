set block [ord::get_db_block]

proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1}
}

# a clock gate passes the clock on to the clock pins of other cells
proc drives_clock_pins {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaf buffers of the register tree: cells with one input, reached from the
# clock port through such cells alone with the clock upright, whose output
# net reaches the clock pin of a register. Branches behind clock gates are
# left out, since their clock stops.
set nets {}
foreach pin $::macro_clock_pins {
  set net [$block findNet [lindex $pin 2]]
  if {[lsearch -exact -index 0 $nets $net] < 0} {
    lappend nets [list $net 0]
  }
}
set leaves {}
while {[llength $nets]} {
  set nets [lassign $nets next]
  lassign $next net inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {[single_input $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set inverts [string match INV* [[$inst getMaster] getName]]
      lappend nets [list [$output getNet] [expr {$inverted ^ $inverts}]]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![drives_clock_pins $inst] && !$inverted
              && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[single_input $driver] && $driver ni $leaves} {
        lappend leaves $driver
      }
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 932 "the clock tree has no leaf cells"
}

# each macro clock pin gets a copy of the nearest leaf cell, fed from the
# same net and placed in front of the pin, so that the macro is clocked with
# the registers around it
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [expr {6 * [$block getDbUnitsPerMicron]}]
foreach pin $::macro_clock_pins {
  lassign $pin name mterm
  set macro [$block findInst $name]
  set iterm [$macro findITerm $mterm]
  lassign [centre [$iterm getBBox]] x y

  set nearest ""
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  regsub -all {[^A-Za-z0-9_]} $name _ tag
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${tag}_clock_buffer]
  set net [odb::dbNet_create $block ${tag}_clock]
  $net setSigType CLOCK
  foreach leaf_pin [$nearest getITerms] {
    if {[$leaf_pin isInputSignal]} {
      [$buffer findITerm [[$leaf_pin getMTerm] getName]] connect [$leaf_pin getNet]
    }
  }
  [$buffer getFirstOutput] connect $net
  $iterm connect $net
  set x [expr {$x < $middle ? $x + $reach : $x - $reach}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on %s, a copy of %s %.1f um away" $name $mterm [$buffer getName] \
    [$nearest getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# the macros' clock pins load their buffers differently from the registers'
# leaves, so each macro is moved up a level of the tree when late and given a
# delay cell when early, until all lie within the tolerance of the registers'
# mean arrival
proc rise_arrival {pin} {
  foreach vertex [$pin vertices] {
    if {$vertex ne "NULL"} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path ne "NULL"} {
        return [expr {[$path arrival] * 1e12}]
      }
    }
  }
  utl::error FLW 933 "no clock arrival at [get_full_name $pin]"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set_propagated_clock [all_clocks]
set macro_pins [lmap pin $::macro_clock_pins {string cat [lindex $pin 0] / [lindex $pin 1]}]
set tolerance $::env(CLOCK_MACRO_TOLERANCE)
array set last_offset {}
array set undo {}
array set settled {}
for {set pass 0} {$pass < $::env(CLOCK_MACRO_PASSES)} {incr pass} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $macro_pins} {
      set sum [expr {$sum + [rise_arrival $pin]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]

  set changed 0
  foreach pin $::macro_clock_pins {
    lassign $pin name mterm
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    if {[info exists settled($tag)]} {
      continue
    }
    set arrival [rise_arrival [get_pins $name/$mterm]]
    set offset [expr {$arrival - $mean}]
    set input [[$block findInst ${tag}_clock_buffer] findITerm A]

    # a delay cell that left the macro further from the mean is taken out
    # again, and the macro keeps its place from then on
    if {[info exists undo($tag)] && abs($offset) >= abs($last_offset($tag))} {
      set delay $undo($tag)
      set spare [[$delay getFirstOutput] getNet]
      $input disconnect
      $input connect [input_net $delay]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $spare
      set settled($tag) 1
      incr changed
      puts [format "clock tree: %s/%s at %+.1f ps from the registers' mean %.1f, last delay cell taken out" $name $mterm $offset $mean]
      continue
    }
    if {abs($offset) <= $tolerance} {
      set settled($tag) 1
      continue
    }

    # late: up a level of the tree, unless a delay cell already stands in
    # front, since the pass before it was early; early: one more delay cell
    set last_offset($tag) $offset
    if {$offset > 0} {
      set driver [[$input getNet] getFirstOutput]
      if {[info exists undo($tag)] || $driver eq "NULL" || ![single_input [$driver getInst]]} {
        set settled($tag) 1
        continue
      }
      set upper [input_net [$driver getInst]]
      $input disconnect
      $input connect $upper
      puts [format "clock tree: %s/%s at %+.1f ps from the registers' mean %.1f, moved up to %s" $name $mterm $offset $mean [$upper getName]]
    } else {
      # placed halfway to the driver of the buffer's net, off the macro's pins
      lassign [[[[$input getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
      lassign [[$block findInst ${tag}_clock_buffer] getLocation] x y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
      set delay [insert_buffer -load_pins [get_pins ${tag}_clock_buffer/A] -buffer_cell $::env(CLOCK_MACRO_DELAY_BUFFER) \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${tag}_clock_delay_$pass]
      set undo($tag) [$block findInst [get_full_name $delay]]
      puts [format "clock tree: %s/%s at %+.1f ps from the registers' mean %.1f, delay cell added" $name $mterm $offset $mean]
    }
    incr changed
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# port budgets count from the mean clock arrival at the registers, which the
# constraints measure only once the tree stands
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

repair_timing_helper
detailed_placement
check_placement -verbose
