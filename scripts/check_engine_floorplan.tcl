# Holds a placed engine database to its floorplan.
#   ENGINE_CHECK_DESIGN=results/.../3_place.odb openroad -exit scripts/check_engine_floorplan.tcl
# A DEF needs its LEF files in ENGINE_CHECK_LEFS (technology first) and the flow's
# MAX_ROUTING_LAYER in ENGINE_CHECK_MAX_LAYER.
# Exits 1 when any check fails or cannot be made.

set aspect_target 1.6
set aspect_tolerance 0.01
set channel_limit 12.0
set corner_reach 30.0
set lane_layers {M1 M2 M3 M4 M5 M6}
set top_signal_layer 7

set passed 0
set failed 0

proc verdict { ok name detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc layer_number { name } {
  if { [regexp {^M([0-9]+)$} $name -> number] } {
    return $number
  }
  return 99
}

# design
if { ![info exists ::env(ENGINE_CHECK_DESIGN)] || ![file exists $::env(ENGINE_CHECK_DESIGN)] } {
  puts "FAIL input: set ENGINE_CHECK_DESIGN to a placed .odb or .def"
  puts "0 passed, 1 failed"
  exit 1
}
set design $::env(ENGINE_CHECK_DESIGN)
if { [file extension $design] == ".def" } {
  foreach lef $::env(ENGINE_CHECK_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# die
set aspect [expr { $die_width / $die_height }]
verdict [expr { abs($aspect - $aspect_target) <= $aspect_tolerance }] aspect \
  "die $die_width x $die_height um, [format %.3f $aspect]:1"

# lanes: four, all R0, placed, in a 2 x 2 block by name
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "match_lane" } {
    lappend lanes [$inst getName]
  }
}
verdict [expr { [lsort $lanes] == {u_lane0 u_lane1 u_lane2 u_lane3} }] lanes "found [lsort $lanes]"
if { [llength $lanes] != 4 } {
  puts "$passed passed, [incr failed] failed"
  exit 1
}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inst [$block findInst $name]
  set box($name) [$inst getBBox]
  verdict [expr { [$inst getOrient] == "R0" && [$inst isPlaced] }] orientation/$name \
    "[$inst getOrient], [$inst getPlacementStatus]"
}
set west_ok [expr { [$box(u_lane0) xMax] <= [$box(u_lane1) xMin] && [$box(u_lane2) xMax] <= [$box(u_lane3) xMin] }]
set south_ok [expr { [$box(u_lane0) yMax] <= [$box(u_lane2) yMin] && [$box(u_lane1) yMax] <= [$box(u_lane3) yMin] }]
set rows_ok [expr { [$box(u_lane0) yMin] == [$box(u_lane1) yMin] && [$box(u_lane2) yMin] == [$box(u_lane3) yMin] }]
set columns_ok [expr { [$box(u_lane0) xMin] == [$box(u_lane2) xMin] && [$box(u_lane1) xMin] == [$box(u_lane3) xMin] }]
verdict [expr { $west_ok && $south_ok && $rows_ok && $columns_ok }] lane_block \
  "u_lane0 SW, u_lane1 SE, u_lane2 NW, u_lane3 NE in aligned rows and columns"

# channels between the lanes
set vertical [um [expr { [$box(u_lane1) xMin] - [$box(u_lane0) xMax] }]]
set horizontal [um [expr { [$box(u_lane2) yMin] - [$box(u_lane0) yMax] }]]
verdict [expr { $vertical > 0 && $vertical <= $channel_limit }] channel/vertical "$vertical um"
verdict [expr { $horizontal > 0 && $horizontal <= $channel_limit }] channel/horizontal "$horizontal um"

# strips around the lane block
set lanes_x0 [$box(u_lane0) xMin]
set lanes_x1 [$box(u_lane1) xMax]
set lanes_y1 [$box(u_lane2) yMax]
verdict [expr { $lanes_x0 > [$die xMin] }] strip/west "[um [expr { $lanes_x0 - [$die xMin] }]] um to the die edge"
verdict [expr { $lanes_y1 < [$die yMax] }] strip/north "[um [expr { [$die yMax] - $lanes_y1 }]] um to the die edge"
verdict [expr { $lanes_x1 < [$die xMax] }] strip/east "[um [expr { [$die xMax] - $lanes_x1 }]] um to the die edge"

# lanes route M1 to M6 only: their abstract holds nothing above
set master [[$block findInst u_lane0] getMaster]
set high {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if { $layer != "NULL" && [lsearch $lane_layers [$layer getName]] < 0 && [$layer getType] == "ROUTING" } {
        lappend high [$mterm getName]/[$layer getName]
      }
    }
  }
}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if { $layer != "NULL" && [$layer getType] == "ROUTING" && [lsearch $lane_layers [$layer getName]] < 0 } {
    lappend high OBS/[$layer getName]
  }
}
verdict [expr { [llength $high] == 0 }] layers/lane "shapes above M6: [llength $high] [lrange $high 0 4]"

# descriptor memories: two columns in the east strip, pin edges facing each other
set columns [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
set column_x [lsort -integer [dict keys $columns]]
set memory_ok [expr { [llength $column_x] == 2 }]
set memory_detail "[llength $column_x] columns"
if { $memory_ok } {
  foreach x $column_x orientation {MY R0} {
    foreach inst [dict get $columns $x] {
      if { [$inst getOrient] != $orientation || [[$inst getBBox] xMin] < $lanes_x1 } {
        set memory_ok 0
        append memory_detail ", [$inst getName] [$inst getOrient] at [um [[$inst getBBox] xMin]]"
      }
    }
  }
  append memory_detail ", west column MY and east column R0 expected, both east of the lanes"
}
verdict $memory_ok memories/descriptors $memory_detail

set claims_ok 0
set claims_detail "no fakeregfile_64x64"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
    set claims_ok [expr { [[$inst getBBox] yMin] >= $lanes_y1 && [$inst getOrient] == "R0" }]
    set claims_detail "[$inst getName] [$inst getOrient] at y [um [[$inst getBBox] yMin]] um, north strip from [um $lanes_y1] um"
  }
}
verdict $claims_ok memories/claims $claims_detail

# keep-outs: blockages ring every lane, no cell overlaps a lane, channels take buffers only
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set b $box($name)
  set touching 0
  foreach h $hard {
    if { [$h xMin] <= [$b xMax] && [$h xMax] >= [$b xMin] && [$h yMin] <= [$b yMax] && [$h yMax] >= [$b yMin] } {
      incr touching
    }
  }
  verdict [expr { $touching >= 3 }] keepout/$name "$touching hard blockages along its edges"
}
set overlapping {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set c [$inst getBBox]
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set b $box($name)
    if { [$c xMin] < [$b xMax] && [$c xMax] > [$b xMin] && [$c yMin] < [$b yMax] && [$c yMax] > [$b yMin] } {
      lappend overlapping [$inst getName]
    }
  }
}
verdict [expr { [llength $overlapping] == 0 }] keepout/cells "[llength $overlapping] cells over lanes [lrange $overlapping 0 4]"
set channel_soft 0
foreach s $soft {
  if { [$s getDX] <= [ord::microns_to_dbu $channel_limit] || [$s getDY] <= [ord::microns_to_dbu $channel_limit] } {
    incr channel_soft
  }
}
verdict [expr { $channel_soft >= 2 }] keepout/channels "$channel_soft soft or partial blockages no wider than a channel"

# pins: side of the die and layer
proc pin_side { bterm } {
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    return "unplaced"
  }
  set b [[lindex $bpins 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set edge [ord::microns_to_dbu 0.5]
  if { [$b xMin] - [$die xMin] <= $edge } {
    return west
  }
  if { [$die xMax] - [$b xMax] <= $edge } {
    return east
  }
  if { [$die yMax] - [$b yMax] <= $edge } {
    return north
  }
  if { [$b yMin] - [$die yMin] <= $edge } {
    return south
  }
  return inside
}

set sides [dict create hdr_* west host_* north apb_* north cpl_* east scan_* south test_mode south]
dict for {pattern side} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      incr count
      if { [pin_side $bterm] != $side } {
        lappend wrong "[$bterm getName] [pin_side $bterm]"
      }
    }
  }
  verdict [expr { $count > 0 && [llength $wrong] == 0 }] pins/$pattern "$count on the $side edge expected, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

set north_half [expr { ([$die yMin] + [$die yMax]) / 2 }]
set low {}
foreach bterm [$block getBTerms] {
  if { [string match hdr_* [$bterm getName]] && [llength [$bterm getBPins]] > 0 } {
    if { [[[lindex [$bterm getBPins] 0] getBBox] yMin] < $north_half } {
      lappend low [$bterm getName]
    }
  }
}
verdict [expr { [llength $low] == 0 }] pins/hdr_north_end "[llength $low] header pins in the south half"

foreach name {clk rst_n} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
    verdict 0 pins/$name "missing or unplaced"
    continue
  }
  set b [[lindex [$bterm getBPins] 0] getBBox]
  set reach [ord::microns_to_dbu $corner_reach]
  set ok [expr { [$b xMin] - [$die xMin] <= $reach && [$b yMin] - [$die yMin] <= $reach }]
  verdict $ok pins/$name "at [um [$b xMin]], [um [$b yMin]] um, within $corner_reach um of the southwest corner expected"
}

set layers_high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if { [$bterm getSigType] == "SIGNAL" || [$bterm getSigType] == "CLOCK" } {
        if { [layer_number [$layer getName]] > $top_signal_layer } {
          lappend layers_high [$bterm getName]/[$layer getName]
        }
      }
    }
  }
}
verdict [expr { [llength $layers_high] == 0 }] layers/pins "[llength $layers_high] signal pins above M$top_signal_layer"

# routing: signals up to M7, M8 and M9 carry supply only
# a DEF holds no routing layers: the flow's setting is passed in ENGINE_CHECK_MAX_LAYER
set max_level [$block getMaxRoutingLayer]
if { $max_level <= 0 && [info exists ::env(ENGINE_CHECK_MAX_LAYER)] } {
  set max_level [layer_number $::env(ENGINE_CHECK_MAX_LAYER)]
}
verdict [expr { $max_level > 0 && $max_level <= $top_signal_layer }] layers/routing "signal routing up to M$max_level"
set signal_high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" || [$net getWire] == "NULL" } {
    continue
  }
  $decoder begin [$net getWire]
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode > 3 } {
      continue
    }
    if { [layer_number [[$decoder getLayer] getName]] > $top_signal_layer } {
      lappend signal_high [$net getName]
      break
    }
  }
}
verdict [expr { [llength $signal_high] == 0 }] layers/signal_wires \
  "[llength $signal_high] signal nets with wires above M$top_signal_layer [lrange $signal_high 0 4]"

set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
set grid_ok [expr { [dict exists $supply_layers M7] && [dict exists $supply_layers M8] && [dict exists $supply_layers M9] }]
verdict $grid_ok layers/grid "supply straps on [lsort [dict keys $supply_layers]], M7 to M9 expected"

puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
