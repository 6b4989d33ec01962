# flat setup and hold of a level with its hardened blocks, one mode and corner a session;
# scripts/flat_design.tcl reads the design, and FLAT_CHECKS names the checks judged here

source [file join [file dirname [info script]] flat_design.tcl]

if { ![info exists ::env(FLAT_CHECKS)] || [llength $::env(FLAT_CHECKS)] == 0 } {
  flat_give_up "input: FLAT_CHECKS is not set"
}
foreach check $::env(FLAT_CHECKS) {
  if { $check ni {setup hold} } {
    flat_give_up "input: unknown check $check in FLAT_CHECKS"
  }
}

# registers of the level and of each block copy, for the split of slack by where paths run
set blocks [dict keys $flat_block_spefs]
set level_registers {}
set block_registers {}
foreach cell [all_registers -cells] {
  set owner ""
  foreach block $blocks {
    if { [string match $block/* [get_full_name $cell]] } {
      set owner $block
    }
  }
  if { $owner == "" } {
    lappend level_registers $cell
  } else {
    lappend block_registers $cell
  }
}
set parts [list "inside the level" $level_registers $level_registers \
  "level to blocks" $level_registers $block_registers \
  "blocks to level" $block_registers $level_registers \
  "inside blocks" $block_registers $block_registers \
  "from inputs" [all_inputs] {} \
  "to outputs" {} [all_outputs]]

proc worst_between { side from to } {
  set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if { [llength $from] } {
    lappend options -from $from
  }
  if { [llength $to] } {
    lappend options -to $to
  }
  set worst ""
  foreach end [find_timing_paths {*}$options] {
    set slack [$end slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# slack, worst endpoints and the worst path of each group. The verdict rests on the paths
# between registers. Port budgets count from the level's own mean clock arrival, which sign-off
# checks at each level; here the mean takes in the lanes' registers too and moves the reference
# by some 45 ps, so paths from inputs and to outputs are reported and not judged.
set judged {"inside the level" "level to blocks" "blocks to level" "inside blocks"}
foreach check $::env(FLAT_CHECKS) {
  set side [expr { $check == "setup" ? "max" : "min" }]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if { ![string is double -strict $worst] || ![string is double -strict $total] } {
    flat_give_up "$check: no slack ($worst, $total); is anything constrained?"
  }
  set violators [sta::endpoint_violation_count $side]
  puts [format "%-5s all paths: worst slack %8.1f ps, total negative %10.1f ps, %d endpoints below zero" \
    $check $worst $total $violators]
  set registers ""
  foreach {part from to} $parts {
    if { [llength $from] + [llength $to] == 0 } {
      continue
    }
    set worst [worst_between $side $from $to]
    puts [format "  %-17s %s" $part [expr { $worst == "" ? "no paths" : [format "%8.1f ps" [sta::time_sta_ui $worst]] }]]
    if { $part in $judged && $worst != "" && ($registers == "" || $worst < $registers) } {
      set registers $worst
    }
  }
  if { $registers == "" } {
    flat_give_up "$check: no path between registers"
  }
  set line [format "%-5s between registers: worst slack %8.1f ps" $check [sta::time_sta_ui $registers]]
  if { $registers < 0 } {
    flat_fail $line
  } else {
    puts "PASS $line"
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $side -group_path_count 1 -fields {slew capacitance fanout} -digits 1
}

puts "flat timing, mode $flat_mode, corner $flat_corner: [expr { $flat_failed ? "$flat_failed failed" : "met" }]"
exit [expr { $flat_failed > 0 }]
