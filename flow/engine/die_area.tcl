# die and core from the lane outline; lanes sit on a grid that keeps rows and pin tracks aligned
proc engine_lcm { a b } {
  set x $a
  set y $b
  while { $y != 0 } {
    set t [expr { $x % $y }]
    set x $y
    set y $t
  }
  return [expr { $a / $x * $b }]
}

proc engine_snap_up { value step } {
  return [expr { int(ceil(double($value) / $step - 1e-9)) * $step }]
}

proc engine_snap_down { value step } {
  return [expr { int(floor(double($value) / $step + 1e-9)) * $step }]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "match_lane" } {
    lappend lanes $inst
  }
}
if { [llength $lanes] != 4 } {
  utl::error FLW 901 "expected four match_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]

# placement grid in database units
set site_width 0
set row_height 0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    set site_width [$site getWidth]
    set row_height [$site getHeight]
  }
}
set step_x [engine_lcm $site_width [[$tech findLayer M5] getPitch]]
set step_y [engine_lcm $row_height [[$tech findLayer M4] getPitch]]

set margin_x [engine_snap_up [ord::microns_to_dbu $::env(ENGINE_CORE_MARGIN)] $step_x]
set margin_y [engine_snap_up [ord::microns_to_dbu $::env(ENGINE_CORE_MARGIN)] $step_y]
set west [engine_snap_up [ord::microns_to_dbu $::env(ENGINE_WEST_STRIP)] $step_x]
set channel [ord::microns_to_dbu $::env(ENGINE_CHANNEL)]

# lane pitch in each direction: the lane plus the widest channel that stays on the grid
set pitch_x [engine_snap_down [expr { $lane_width + $channel }] $step_x]
set pitch_y [engine_snap_down [expr { $lane_height + $channel }] $step_y]
set channel_x [expr { $pitch_x - $lane_width }]
set channel_y [expr { $pitch_y - $lane_height }]
if { $channel_x < $channel / 2 || $channel_y < $channel / 2 } {
  utl::error FLW 902 "lane grid leaves channels of [ord::dbu_to_microns $channel_x] and [ord::dbu_to_microns $channel_y] um"
}

# height from the lanes and the north strip, width from the aspect ratio
set north_min [ord::microns_to_dbu $::env(ENGINE_NORTH_STRIP)]
set core_height [engine_snap_up [expr { $pitch_y + $lane_height + $north_min }] $step_y]
set die_height [expr { $core_height + 2 * $margin_y }]
set die_width [expr { int(round($::env(ENGINE_ASPECT) * $die_height / $step_x)) * $step_x }]
set core_width [expr { $die_width - 2 * $margin_x }]
set east [expr { $core_width - $west - $pitch_x - $lane_width }]
set north [expr { $core_height - $pitch_y - $lane_height }]
if { $east < [ord::microns_to_dbu $::env(ENGINE_EAST_STRIP_MIN)] } {
  utl::error FLW 903 "east strip of [ord::dbu_to_microns $east] um is narrower than $::env(ENGINE_EAST_STRIP_MIN) um"
}

set ::env(DIE_AREA) [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
set ::env(CORE_AREA) [list [ord::dbu_to_microns $margin_x] [ord::dbu_to_microns $margin_y] \
  [ord::dbu_to_microns [expr { $die_width - $margin_x }]] [ord::dbu_to_microns [expr { $die_height - $margin_y }]]]

# lane origins in microns, by position
set lane_x0 [expr { $margin_x + $west }]
set lane_y0 $margin_y
set ::engine_lane_origin [dict create \
  u_lane0 [list [ord::dbu_to_microns $lane_x0] [ord::dbu_to_microns $lane_y0]] \
  u_lane1 [list [ord::dbu_to_microns [expr { $lane_x0 + $pitch_x }]] [ord::dbu_to_microns $lane_y0]] \
  u_lane2 [list [ord::dbu_to_microns $lane_x0] [ord::dbu_to_microns [expr { $lane_y0 + $pitch_y }]]] \
  u_lane3 [list [ord::dbu_to_microns [expr { $lane_x0 + $pitch_x }]] [ord::dbu_to_microns [expr { $lane_y0 + $pitch_y }]]]]
set ::engine_step [list [ord::dbu_to_microns $step_x] [ord::dbu_to_microns $step_y]]

puts "engine floorplan: lane [ord::dbu_to_microns $lane_width] x [ord::dbu_to_microns $lane_height] um"
puts "engine floorplan: die [ord::dbu_to_microns $die_width] x [ord::dbu_to_microns $die_height] um,\
  aspect [format %.3f [expr { double($die_width) / $die_height }]]"
puts "engine floorplan: strips west [ord::dbu_to_microns $west], north [ord::dbu_to_microns $north],\
  east [ord::dbu_to_microns $east] um; channels [ord::dbu_to_microns $channel_x] (vertical),\
  [ord::dbu_to_microns $channel_y] (horizontal) um"
