source [file join [file dirname [info script]] clock_procs.tcl]
set ::engine_clock_estimate 1

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
engine_update_parasitics

# the gated groups differ by the size and spread of the tree below each gate (90 to
# 170 ps from gate to flops in engine-005's first tree). Each group later than the
# region's gated mean by more than the tolerance takes its gate's clock one level up
# the gate tree, which holds only gates, so the move loads no flop's tree; each group
# earlier by more gets a small delay cell, sized for the single gate pin that it
# drives, ahead of its gate. A pass at a time.
foreach region [dict keys $::engine_clock_gate_roots] {
  set gate_root [$block findNet [dict get $::engine_clock_gate_roots $region]]
  for { set pass 0 } { $pass < $::env(ENGINE_CLOCK_GATE_PASSES) } { incr pass } {
    set groups [engine_gate_groups $gate_root]
    set sum 0.0
    set count 0
    foreach group $groups {
      lassign $group iterm mean flops
      set sum [expr { $sum + $mean * $flops }]
      incr count $flops
    }
    set target [expr { $sum / $count }]
    set raised 0
    set delayed 0
    foreach group $groups {
      lassign $group iterm mean flops
      set gate [[$iterm getInst] getName]
      if { $mean - $target > $::env(ENGINE_CLOCK_BALANCE_TOLERANCE) } {
        set parent [engine_parent_net [$iterm getNet]]
        if { [[$iterm getNet] getName] != [$gate_root getName] && $parent != "NULL" } {
          $iterm disconnect
          $iterm connect $parent
          incr raised
        }
      } elseif { $target - $mean > $::env(ENGINE_CLOCK_BALANCE_TOLERANCE) } {
        set place [[$iterm getInst] getLocation]
        insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $::env(ENGINE_CLOCK_PIN_DELAY_BUFFER) \
          -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
          -buffer_name clock_gate_delay_$region -net_name clock_gate_delayed_$region
        incr delayed
      }
    }
    puts "engine clock: $region gates pass $pass, gated mean [format %.1f $target] ps, [llength $groups] gates,\
      $raised raised, $delayed delayed"
    if { $raised + $delayed == 0 } {
      break
    }
    engine_update_parasitics
  }
}

engine_balance_free_gated
engine_balance_memories
engine_balance_lanes
detailed_placement

# port budgets follow the tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
engine_update_parasitics
repair_timing_helper
detailed_placement
