foreach library $::env(ACTIVITY_LIBS) {
  read_liberty $library
}
foreach netlist $::env(ACTIVITY_NETLISTS) {
  read_verilog $netlist
}
set top $::env(ACTIVITY_TOP)
link_design $top

set saif $::env(ACTIVITY_SAIF)
set scope $::env(ACTIVITY_SCOPE)
set min_share $::env(ACTIVITY_MIN_SHARE)
set pin_list $::env(ACTIVITY_REPORT).pins
read_saif -scope $scope $saif
sta::redirect_file_begin $pin_list
report_activity_annotation -report_annotated -report_unannotated
sta::redirect_file_end

# hardened blocks, whose pins are counted apart from the top's own cells
set blocks [dict create]
foreach block [get_cells * -filter "is_hierarchical==1"] {
  dict set blocks [get_name $block] 1
}
set groups [concat [list $top] [lsort [dict keys $blocks]] total]
foreach group $groups {
  foreach count {pins pins_saif nets nets_saif} {
    set tally($group,$count) 0
  }
}
proc group_of {name} {
  global blocks top
  set first [lindex [split $name /] 0]
  return [expr {[dict exists $blocks $first] ? $first : $top}]
}

# the report lists every signal pin of the cells and macros, and the annotated ports
set section summary
set ports 0
set source [open $pin_list r]
while {[gets $source line] >= 0} {
  if {$line eq "Annotated pins:"} {
    set section annotated
  } elseif {$line eq "Unannotated pins:"} {
    set section unannotated
  } elseif {$section eq "summary" && [regexp {^\w+ +\d+$} $line]} {
    puts $line
  } elseif {$section eq "annotated" && [regexp {^ (\w+) (\S+)$} $line -> origin name]} {
    if {[string first / $name] < 0} {
      incr ports
    } else {
      set annotated($name) $origin
      foreach key [list [group_of $name] total] {
        incr tally($key,pins)
        incr tally($key,pins_saif) [expr {$origin eq "saif"}]
      }
    }
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    if {[string first / $name] >= 0} {
      foreach key [list [group_of $name] total] {
        incr tally($key,pins)
      }
    }
  } else {
    error "$pin_list: line not understood: $line"
  }
}
close $source

# a net takes the activity of the pin that drives it
set signal_pins [llength [get_pins -hierarchical * -filter "is_hierarchical==0 && direction==input"]]
set drivers [get_pins -hierarchical * \
  -filter "is_hierarchical==0 && (direction==output || direction==bidirect || direction==tristate)"]
incr signal_pins [llength $drivers]
if {$signal_pins != $tally(total,pins)} {
  error "the annotation report lists $tally(total,pins) pins of the $signal_pins signal pins"
}
foreach pin $drivers {
  # an unconnected pin gives the net NULL
  if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  set name [get_full_name $pin]
  foreach key [list [group_of $name] total] {
    incr tally($key,nets)
    if {[info exists annotated($name)] && $annotated($name) eq "saif"} {
      incr tally($key,nets_saif)
    }
  }
}

set report [open $::env(ACTIVITY_REPORT) w]
puts $report "activity of $top from $saif, scope $scope, $ports ports annotated"
set failed 0
foreach group $groups {
  set pins $tally($group,pins)
  set nets $tally($group,nets)
  if {$pins == 0 || $nets == 0} {
    puts $report "FAIL $group: no signal pins or driven nets"
    set failed 1
    continue
  }
  set pin_share [expr {100.0 * $tally($group,pins_saif) / $pins}]
  set net_share [expr {100.0 * $tally($group,nets_saif) / $nets}]
  set verdict [expr {$pin_share < $min_share || $net_share < $min_share ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $report [format "%s %s: pins %d of %d (%.2f%%), driven nets %d of %d (%.2f%%)" $verdict $group \
    $tally($group,pins_saif) $pins $pin_share $tally($group,nets_saif) $nets $net_share]
}
puts $report [format "limit %.1f%% of the pins and of the driven nets in every group" $min_share]
close $report
exit $failed
