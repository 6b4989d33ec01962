set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
lassign $::engine_step step_x step_y

proc engine_macros { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc engine_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# lanes, 2 x 2, all R0
foreach name [engine_macros match_lane] {
  place_macro -macro_name $name -location [dict get $::engine_lane_origin $name] -orientation R0 -exact
}
lassign [engine_size u_lane0] lane_width lane_height
lassign [dict get $::engine_lane_origin u_lane0] west_x south_y
lassign [dict get $::engine_lane_origin u_lane3] east_lane_x north_lane_y
set lanes_x1 [expr { $east_lane_x + $lane_width }]
set lanes_y1 [expr { $north_lane_y + $lane_height }]
set channel_x0 [expr { $west_x + $lane_width }]
set channel_y0 [expr { $south_y + $lane_height }]

# descriptor macros in the east strip: two columns whose pin edges face each other,
# with the completion band between the lower and upper pair
set descriptors [engine_macros fakeram_256x128]
lassign [engine_size [lindex $descriptors 0]] desc_width desc_height
set gap $::env(ENGINE_MACRO_GAP)
set west_column [expr { ceil(($lanes_x1 + $gap) / $step_x) * $step_x }]
set east_column [expr { floor(($core_x1 - $gap - $desc_width) / $step_x) * $step_x }]
set lower_row [expr { ceil(($core_y0 + $gap) / $step_y) * $step_y }]
set upper_row [expr { floor(($lanes_y1 - $gap - $desc_height) / $step_y) * $step_y }]
set slots [list \
  [list $west_column $lower_row MY] [list $east_column $lower_row R0] \
  [list $west_column $upper_row MY] [list $east_column $upper_row R0]]
foreach desc $descriptors slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name $desc -location [list $x $y] -orientation $orientation -exact
}
set band_y0 [expr { $lower_row + $desc_height }]
set band_y1 $upper_row

# claims register file upright at the north edge, at the east end of the north strip over the
# descriptors' west column, pins facing west. Every wire between the west and east halves of the
# top crosses the north strip or the horizontal channel at the vertical channel, and there the
# register file blocked them (engine-003). Turned flat (R90), its M4 pins face south across
# the layer's direction and left 200 same-net faults in detailed routing. Rows stay between it
# and the descriptors, so that their rails reach the grid.
set claims [lindex [engine_macros fakeregfile_64x64] 0]
lassign [engine_size $claims] claims_width claims_height
set claims_x $west_column
set claims_y [expr { floor(($core_y1 - $gap - $claims_height) / $step_y) * $step_y }]
place_macro -macro_name $claims -location [list $claims_x $claims_y] -orientation R0 -exact

# keep-outs: a hard ring around every lane, so no top cell touches its edge; the lane itself
# is a fixed obstruction, and a blockage over it would be counted twice by the macro placer
set halo $::env(ENGINE_LANE_HALO)
foreach name [engine_macros match_lane] {
  set box [[$block findInst $name] getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set y0_outer [expr { max($core_y0, $y0 - $halo) }]
  create_blockage -region [list [expr { $x0 - $halo }] $y0_outer $x0 [expr { $y1 + $halo }]]
  create_blockage -region [list $x1 $y0_outer [expr { $x1 + $halo }] [expr { $y1 + $halo }]]
  create_blockage -region [list $x0 $y1 $x1 [expr { $y1 + $halo }]]
  if { $y0_outer < $y0 } {
    create_blockage -region [list $x0 $y0_outer $x1 $y0]
  }
}

# channels are kept for the clock, repeaters and the wires out of the south lanes' pins
create_blockage -soft -region [list $west_x $channel_y0 $lanes_x1 $north_lane_y]
create_blockage -soft -region [list $channel_x0 $south_y $east_lane_x $lanes_y1]

# where the north strip meets the vertical channel, every wire between the west and east halves
# crosses next to the north lanes' pins, and global routes stayed a few tracks over there
# (engine-003); global placement keeps cells off the rows around that point. A partial
# blockage there failed the placement check on the taps beneath it.
create_blockage -soft -region [list [expr { $channel_x0 - 24 }] [expr { $lanes_y1 + $halo }] \
  [expr { $east_lane_x + 24 }] [expr { $lanes_y1 + 16 }]]

# pins
set_io_pin_constraint -pin_names [get_ports {hdr_valid hdr_ready hdr_data[*]}] -group -order \
  -region left:[expr { $north_lane_y }]-[expr { $core_y1 - 1 }]
set_io_pin_constraint -pin_names [get_ports {host_valid host_ready host_data[*]}] -group -order \
  -region top:[expr { $core_x0 + 1 }]-[expr { $east_lane_x + $lane_width / 2 }]
set_io_pin_constraint -pin_names [get_ports {apb_*}] -group \
  -region top:[expr { $east_lane_x + $lane_width / 2 }]-[expr { $core_x1 - 1 }]
set_io_pin_constraint -pin_names [get_ports {cpl_valid cpl_ready cpl_data[*]}] -group -order \
  -region right:[expr { $band_y0 + 1 }]-[expr { $band_y1 - 1 }]

# test pins on the south edge: each lane column's chains below its own strip or channel,
# the top's chains and the test controls below the east strip
proc engine_chain_ports { chains } {
  set names {}
  foreach chain $chains {
    lappend names scan_in\[$chain\] scan_out\[$chain\]
  }
  return [get_ports $names]
}
set clock_x [expr { round(($core_x0 + 2.4) / 0.048) * 0.048 + 0.012 }]
set_io_pin_constraint -pin_names [engine_chain_ports {0 1 2 3 4 5 6 7 16 17 18 19 20 21 22 23}] \
  -region bottom:[expr { $clock_x + 4 }]-[expr { $west_x - 1 }]
set_io_pin_constraint -pin_names [engine_chain_ports {8 9 10 11 12 13 14 15 24 25 26 27 28 29 30 31}] \
  -region bottom:[expr { $channel_x0 + 0.5 }]-[expr { $east_lane_x - 0.5 }]
set_io_pin_constraint -pin_names [concat [get_ports {scan_en test_mode}] [engine_chain_ports {32 33 34 35 36 37 38 39}]] \
  -region bottom:[expr { $lanes_x1 + 1 }]-[expr { $core_x1 - 1 }]

# clock and reset at the southwest corner, where the trunk starts
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr { $clock_x + 2.4 }] 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

