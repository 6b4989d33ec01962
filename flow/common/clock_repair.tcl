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

# port budgets count from the mean clock arrival at the registers, which the
# constraints measure only once the tree stands
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

repair_timing_helper
detailed_placement
check_placement -verbose
