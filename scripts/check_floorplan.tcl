# reads the placed lane from CHECK_DEF with the LEF files of CHECK_LEFS, and
# the flow's settings from CHECK_CONFIG; exits with 1 if a check fails

set targets {
  utilization 54.0
  utilization_band 2.0
  aspect 1.4
  aspect_band 0.02
  macro fakeram7_64x256
  macros 4
  top_layer M6
  supply_layer M6
  chains 8
  chain_length 1500
  first_stages *first_stage*
}

set failures 0
proc result {ok text} {
  global failures
  puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
  if {!$ok} {
    incr failures
  }
}

# flow settings, as written in the configuration
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    result 0 "the flow's configuration sets $name"
    return ""
  }
  return [dict get $settings $name]
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# settings
result [expr {[setting LANE_UTILIZATION] == [dict get $targets utilization]}] \
  "utilization setting [setting LANE_UTILIZATION]% is the target [dict get $targets utilization]%"
result [expr {[setting LANE_ASPECT] == [dict get $targets aspect]}] \
  "aspect setting [setting LANE_ASPECT] is the target [dict get $targets aspect]"
result [expr {[setting MAX_ROUTING_LAYER] eq [dict get $targets top_layer]}] \
  "routing layers end at [setting MAX_ROUTING_LAYER], the target [dict get $targets top_layer]"
result [expr {[setting SCAN_CHAINS] == [dict get $targets chains]}] \
  "scan setting of [setting SCAN_CHAINS] chains is the target [dict get $targets chains]"
result [expr {[setting SCAN_MAX_LENGTH] <= [dict get $targets chain_length]}] \
  "scan setting of [setting SCAN_MAX_LENGTH] flops a chain is within [dict get $targets chain_length]"

# utilization: cells, taps and macros over the core
set area 0.0
set macro_list {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macro_list $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
result [expr {abs($utilization - [dict get $targets utilization]) <= [dict get $targets utilization_band]}] \
  [format "utilization %.1f%% lies within %.1f of %.1f%%" $utilization \
    [dict get $targets utilization_band] [dict get $targets utilization]]

set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - [dict get $targets aspect]) <= [dict get $targets aspect_band]}] \
  [format "die %.2f x %.2f um, aspect %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

# macros: posted pair south, unexpected pair north, _lo at the west edge in
# MY and _hi at the east edge in R0, pin edges facing each other
result [expr {[llength $macro_list] == [dict get $targets macros]}] "[llength $macro_list] macros"
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set grid [[$tech findLayer M4] getPitch]
set keepout [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
foreach inst $macro_list {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne [dict get $targets macro]
      || ![regexp {(posted|unexpected)_(lo|hi)} $name -> list half]} {
    result 0 "macro $name is a list macro"
    continue
  }
  if {$list eq "posted"} {
    set ok [expr {[$box yMax] <= $middle && [$box yMin] - [$core yMin] < $grid}]
    set where "south edge"
  } else {
    set ok [expr {[$box yMin] >= $middle && [$core yMax] - [$box yMax] < $grid}]
    set where "north edge"
  }
  result $ok "$name stands at the $where"
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set pins_east [expr {[$box xMax] - [$pin xMax] < [$pin xMin] - [$box xMin]}]
  if {$half eq "lo"} {
    result [expr {[$box xMin] == [$core xMin] && [$inst getOrient] eq "MY" && $pins_east}] \
      "$name at the west edge in [$inst getOrient], pins facing [expr {$pins_east ? "east" : "west"}]"
    set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
  } else {
    result [expr {[$box xMax] == [$core xMax] && [$inst getOrient] eq "R0" && !$pins_east}] \
      "$name at the east edge in [$inst getOrient], pins facing [expr {$pins_east ? "east" : "west"}]"
    set zone [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
  }

  # keep-out in front of the pin edge
  lassign $zone x1 y1 x2 y2
  set intruders 0
  foreach other [$block getInsts] {
    set cell [$other getBBox]
    if {![[$other getMaster] isBlock] && min($x2, [$cell xMax]) > max($x1, [$cell xMin])
        && min($y2, [$cell yMax]) > max($y1, [$cell yMin])} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] \
    [format "keep-out of %.1f um before the pins of %s holds %d cells" [um $keepout] $name $intruders]
}

# pins: signals on the north edge, the clock at the middle of the west edge,
# nothing above the top routing layer, supply pins on the supply layer
set top_level [[$tech findLayer [dict get $targets top_layer]] getRoutingLevel]
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {$supply} {
        if {[$layer getName] ne [dict get $targets supply_layer]} {
          lappend high "$name on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "$name on [$layer getName]"
      }
      if {$name eq "clk"} {
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set ok [expr {[$shape xMin] == [$die xMin] && abs($centre - ([$die yMin] + [$die yMax]) / 2) <= $dbu}]
        result $ok [format "clk at (%.2f, %.2f), the middle of the west edge" [um [$shape xMin]] [um $centre]]
      } elseif {[$shape yMax] != [$die yMax]} {
        lappend misplaced $name
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "signal pins off the north edge: [llength $misplaced] [lrange $misplaced 0 9]"
result [expr {[llength $high] == 0}] "pins above [dict get $targets top_layer] or supply pins off [dict get $targets supply_layer]: [llength $high] [lrange $high 0 9]"

set wires 0
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      incr wires
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
result [expr {$above == 0}] "supply wires above [dict get $targets top_layer]: $above of $wires"

# scan chains, traced through buffers and inverters from scan_in to scan_out
proc loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

set on_chain {}
set chain 0
for {set chain 0} {$chain < [dict get $targets chains]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result 0 "chain $chain has a connected scan_in port"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set end ""
  while {1} {
    set next {}
    foreach load [loads $net] {
      lassign $load kind object
      if {$kind eq "port" ? [string match scan_out* [$object getName]] : [[$object getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      set end "[llength $next] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set last [$object getInst]
    if {[dict exists $on_chain [$last getName]]} {
      set end "a loop at [$last getName]"
      break
    }
    dict set on_chain [$last getName] $chain
    incr length
    set net [[$last findITerm QN] getNet]
  }
  result [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to $end"
  result [expr {$length <= [dict get $targets chain_length]}] "chain $chain holds $length flops"
  if {$last ne ""} {
    result [expr {![string match [dict get $targets first_stages] [$last getName]]}] \
      "chain $chain ends on [$last getName], no synchronizer first stage"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
}
result [expr {$unchained == 0}] "scan flops on no chain: $unchained of [expr {$unchained + [dict size $on_chain]}]"

# legal placement, macros included, and supplies joined to every cell
result [expr {![catch {check_placement} message]}] "legal placement [string range $message 0 120]"
foreach net {VDD VSS} {
  result [expr {![catch {check_power_grid -net $net} message]}] "$net grid connected [string range $message 0 120]"
}

puts [expr {$failures ? "floorplan check: $failures failures" : "floorplan check: all pass"}]
exit [expr {$failures ? 1 : 0}]
