proc engine_centre { box } {
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# adds one clock buffer at a place in microns, between two nets
proc engine_clock_buffer { name x y input_net output_net } {
  place_inst -name $name -cell $::env(ENGINE_CLOCK_BUFFER) -location [list $x $y] -status PLACED
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      $iterm connect $input_net
    } else {
      $iterm connect $output_net
    }
  }
  lappend ::engine_clock_buffers $name
  lappend ::engine_clock_fixed_nets [$input_net getName]
  return $inst
}

# adds buffers inside a straight run, at most ENGINE_CLOCK_SPACING microns apart, and returns the last net
proc engine_clock_run { prefix net x0 y0 x1 y1 } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { int(ceil($length / $::env(ENGINE_CLOCK_SPACING))) }]
  for { set i 1 } { $i < $count } { incr i } {
    set x [expr { $x0 + ($x1 - $x0) * $i / double($count) }]
    set y [expr { $y0 + ($y1 - $y0) * $i / double($count) }]
    set next [odb::dbNet_create [ord::get_db_block] ${prefix}_$i]
    engine_clock_buffer ${prefix}_buffer_$i $x $y $net $next
    set net $next
  }
  return $net
}

# the platform estimates clock wires at 51 ohm/um; they are routed on M4 to M7, which have 12 to 20
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::engine_clock_buffers {}
set ::engine_clock_fixed_nets {}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# geometry from the placed lanes
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane($name) [$block findInst $name]
  set pin($name) [engine_centre [[$lane($name) findITerm clk] getBBox]]
}
set south_top [ord::dbu_to_microns [[$lane(u_lane0) getBBox] yMax]]
set north_bottom [ord::dbu_to_microns [[$lane(u_lane2) getBBox] yMin]]
set north_top [ord::dbu_to_microns [[$lane(u_lane2) getBBox] yMax]]
set west_edge [ord::dbu_to_microns [[$lane(u_lane0) getBBox] xMin]]
set west_right [ord::dbu_to_microns [[$lane(u_lane0) getBBox] xMax]]
set east_edge [ord::dbu_to_microns [[$lane(u_lane1) getBBox] xMin]]
set east_right [ord::dbu_to_microns [[$lane(u_lane1) getBBox] xMax]]
set half_channel [expr { ($east_edge - $west_right) / 2 }]
set bar_y [expr { ($south_top + $north_bottom) / 2 }]
set west_leg_x [expr { [lindex $pin(u_lane0) 0] - $half_channel }]
set east_leg_x [expr { [lindex $pin(u_lane1) 0] - $half_channel }]
set centre_x [expr { ($west_leg_x + $east_leg_x) / 2 }]
lassign [engine_centre [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# sinks of the top, sorted by region; lanes go on the H
set sinks [dict create west {} north {} east {}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master getName] == "match_lane" } {
    $iterm disconnect
    continue
  }
  lassign [engine_centre [$inst getBBox]] x y
  if { $y >= $north_top } {
    dict lappend sinks north $iterm
  } elseif { $x >= $east_right } {
    dict lappend sinks east $iterm
  } else {
    dict lappend sinks west $iterm
  }
}

# trunk: up the west strip, then along the horizontal channel to the centre of the H
set net [odb::dbNet_create $block clock_root]
engine_clock_buffer clock_root_buffer $port_x [expr { $core_y0 + 1 }] $clock_net $net
set net [engine_clock_run clock_trunk_up $net $port_x [expr { $core_y0 + 1 }] $west_leg_x $bar_y]
set corner [odb::dbNet_create $block clock_trunk_corner]
engine_clock_buffer clock_trunk_corner_buffer $west_leg_x $bar_y $net $corner
set net [engine_clock_run clock_trunk_across $corner $west_leg_x $bar_y $centre_x $bar_y]

# H: equal bars to the legs, legs to the lane pins at the middle of their west edges
set bar [odb::dbNet_create $block clock_h_bar]
engine_clock_buffer clock_h_centre $centre_x $bar_y $net $bar
foreach side {west east} leg_x [list $west_leg_x $east_leg_x] lanes {{u_lane0 u_lane2} {u_lane1 u_lane3}} {
  set branch($side) [odb::dbNet_create $block clock_h_$side]
  engine_clock_buffer clock_h_${side}_buffer $leg_x $bar_y $bar $branch($side)
  foreach name $lanes {
    [$lane($name) findITerm clk] connect $branch($side)
  }
}

# taps for the top's registers at the centre of the H, where they load both bars alike; each
# runs through channels and strips to roots for the tree builder side by side: one for the free
# flops, one for the clock gates, so that the gated flops do not come a gate and a tree after
# the free ones, and one for the memories. A memory's clock pin loads as much as fifty flops,
# and hung on a leaf of the register tree it came 115 to 140 ps after the flops (engine-005 to
# engine-007). The roots are delayed after the tree to the lanes' register latency.
set west_strip_x [expr { ($core_x0 + $west_edge) / 2 }]
set east_strip_x [expr { ($east_right + $core_x1) / 2 }]
set north_y [expr { ($north_top + $core_y1) / 2 }]
set taps [dict create \
  west [list $west_strip_x $bar_y] \
  north [list $east_leg_x $bar_y $east_leg_x $north_y] \
  east [list $east_strip_x $bar_y]]
set clock_nets {}
set ::engine_clock_roots [dict create]
set ::engine_clock_gate_roots [dict create]
set ::engine_clock_memory_roots [dict create]
set offset 0
dict for {region route} $taps {
  set net [odb::dbNet_create $block clock_tap_$region]
  engine_clock_buffer clock_tap_${region}_buffer $centre_x [expr { $bar_y + [incr offset] * 0.54 }] $bar $net
  set x $centre_x
  set y $bar_y
  set leg 0
  foreach {x_next y_next} $route {
    set net [engine_clock_run clock_tap_${region}_[incr leg] $net $x $y $x_next $y_next]
    set x $x_next
    set y $y_next
  }
  set root [odb::dbNet_create $block clock_root_$region]
  engine_clock_buffer clock_root_${region}_buffer $x $y $net $root
  lappend clock_nets [$root getName]
  dict set ::engine_clock_roots $region [$root getName]
  foreach iterm [dict get $sinks $region] {
    set master [[$iterm getInst] getMaster]
    if { [string match ICG* [$master getName]] } {
      set kind gates
      set kind_offset 0.54
    } elseif { [$master getType] == "BLOCK" } {
      set kind memories
      set kind_offset 1.08
    } else {
      $iterm connect $root
      continue
    }
    if { [$block findNet clock_${kind}_$region] == "NULL" } {
      set kind_root [odb::dbNet_create $block clock_${kind}_$region]
      engine_clock_buffer clock_${kind}_${region}_buffer $x [expr { $y + $kind_offset }] $net $kind_root
      lappend clock_nets [$kind_root getName]
      dict set [expr { $kind == "gates" ? "::engine_clock_gate_roots" : "::engine_clock_memory_roots" }] $region \
        [$kind_root getName]
    }
    $iterm connect [$block findNet clock_${kind}_$region]
  }
}

# the other clocks get trees from their ports
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if { $port != "NULL" && [$port getNet] != $clock_net && [$port getNet] != "NULL" } {
      lappend clock_nets [[$port getNet] getName]
    }
  }
}

# gated branches get trees only when named
for { set i 0 } { $i < [llength $clock_nets] } { incr i } {
  foreach iterm [[$block findNet [lindex $clock_nets $i]] getITerms] {
    set gate [$iterm getInst]
    if { [$iterm getIoType] != "INPUT" || ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    foreach out [$gate getITerms] {
      if { [$out getIoType] == "OUTPUT" && [$out getNet] != "NULL" } {
        lappend clock_nets [[$out getNet] getName]
      }
    }
  }
}

foreach name $::engine_clock_buffers {
  set_dont_touch [get_cells $name]
}
set_dont_touch [get_nets $::engine_clock_fixed_nets]

# the trunk, H and taps run hundreds of microns and their wires set most of their delay:
# twice the width halves the resistance, twice the spacing keeps the coupling down
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $::engine_clock_fixed_nets {
  if { $net != [$clock_net getName] } {
    assign_ndr -ndr clock_trunk -net $net
  }
}
detailed_placement

# the tree builder moves the driver of a root net to its sinks unless it is fixed
foreach name $::engine_clock_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}
estimate_parasitics -placement

puts "engine clock: [llength $::engine_clock_buffers] buffers in the trunk, H and taps,\
  roots [dict values $::engine_clock_roots] [dict values $::engine_clock_gate_roots] [dict values $::engine_clock_memory_roots],\
  [llength $clock_nets] nets for the tree builder"
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -buf_list $::env(ENGINE_CLOCK_TREE_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets]
