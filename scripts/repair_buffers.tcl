source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)

set block [ord::get_db_block]

proc is_repeater { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND" } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]] }]
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the unit that an end of a net belongs to, from the hierarchy in its name
proc unit_of { name } {
  if { [regexp {^(u_lane[0-3])} $name] } {
    return lane
  }
  if { [regexp {^(u_[a-z_]+)} $name -> unit] } {
    return $unit
  }
  return $name
}

# groups by what a buffered net joins
proc net_group { driver sinks } {
  set ends [concat [list $driver] $sinks]
  if { [lsearch -glob $ends *scan_en*] >= 0 } {
    return scan_enable
  }
  if { [lsearch -glob $ends *scan_in*] >= 0 || [lsearch -glob $ends *scan_out*] >= 0 } {
    return scan_chains
  }
  set to_lane [expr { [lsearch -regexp $sinks {^u_lane[0-3]/}] >= 0 }]
  set from_lane [string match u_lane* $driver]
  if { $to_lane && [string match *hdr_* [join $sinks]] } {
    return headers_to_lanes
  }
  if { $to_lane && [string match *op_* [join $sinks]] } {
    return operations_to_lanes
  }
  if { $to_lane || $from_lane } {
    if { [string match *claim* $driver] || [string match *claim* [join $sinks]] } {
      return claims_and_lanes
    }
    if { $from_lane && [string match *match_* $driver] } {
      return lane_results
    }
    return other_lane_pins
  }
  set units [lsort -unique [lmap end $ends { unit_of $end }]]
  if { [lsearch $units u_descriptor_store] >= 0 } {
    return descriptors
  }
  if { [lsearch $units u_claims_unit] >= 0 } {
    return claims
  }
  if { [lsearch $units u_completion] >= 0 } {
    return completion
  }
  return top_logic
}

# every tree of repeaters below a driver that is not one
set groups [dict create]
set lengths [dict create]
set total 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver ""
  set origin ""
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set driver $iterm
    }
  }
  if { $driver != "" } {
    if { [is_repeater [$driver getInst]] } {
      continue
    }
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set origin [centre [[$driver getInst] getBBox]]
    if { [[[$driver getInst] getMaster] isBlock] } {
      set origin [centre [$driver getBBox]]
    }
  } else {
    set bterms [$net getBTerms]
    if { [llength $bterms] == 0 } {
      continue
    }
    set driver_name [[lindex $bterms 0] getName]
    set origin [centre [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]]
  }

  set repeaters 0
  set sinks {}
  set reach 0
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_repeater $inst] } {
        incr repeaters
        foreach out [$inst getITerms] {
          if { [$out getIoType] == "OUTPUT" && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
        continue
      }
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      set place [centre [$iterm getBBox]]
      set reach [expr { max($reach, abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) }]
    }
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend sinks [$bterm getName]
        set place [centre [[lindex [$bterm getBPins] 0] getBBox]]
        set reach [expr { max($reach, abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) }]
      }
    }
  }
  if { $repeaters == 0 } {
    continue
  }
  set group [net_group $driver_name $sinks]
  set reach_um [ord::dbu_to_microns $reach]
  set band [expr { $reach_um < 50 ? "0-50" : $reach_um < 150 ? "50-150" : $reach_um < 300 ? "150-300" : "300+" }]
  dict incr groups $group $repeaters
  dict incr groups "$group nets" 1
  dict incr lengths $band $repeaters
  dict incr lengths "$band nets" 1
  incr total $repeaters
}

# buffers by the step that named them
set names [dict create]
foreach inst [$block getInsts] {
  if { ![is_repeater $inst] } {
    continue
  }
  regexp {^([a-z_]+?)[0-9_]*$} [$inst getName] -> stem
  if { ![info exists stem] || $stem == "" } {
    set stem other
  }
  dict incr names $stem
  unset stem
}

puts "repair buffers: $total repeaters on signal nets"
foreach group [lsort [dict keys $groups]] {
  if { [string match "* nets" $group] } {
    continue
  }
  puts [format "  group %-20s %6d repeaters on %5d nets" $group [dict get $groups $group] [dict get $groups "$group nets"]]
}
foreach band {0-50 50-150 150-300 300+} {
  if { [dict exists $lengths $band] } {
    puts [format "  reach %-8s um %6d repeaters on %5d nets" $band [dict get $lengths $band] [dict get $lengths "$band nets"]]
  }
}
foreach stem [lsort [dict keys $names]] {
  if { [dict get $names $stem] >= 50 } {
    puts [format "  named %-24s %6d" $stem [dict get $names $stem]]
  }
}

# where the hold buffers lead: the first pins past each chain of repeaters
set hold_sinks [dict create]
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] || ![is_repeater $inst] } {
    continue
  }
  set queue [list [[$inst getFirstOutput] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set load [$iterm getInst]
      if { [is_repeater $load] } {
        lappend queue [[$load getFirstOutput] getNet]
        continue
      }
      set master [$load getMaster]
      if { [$master isBlock] } {
        dict incr hold_sinks "[$master getName] pins"
      } elseif { [regexp {^(SDF|DFF)} [$master getName]] } {
        dict incr hold_sinks "register [[$iterm getMTerm] getName]"
      } else {
        dict incr hold_sinks "logic"
      }
    }
    foreach bterm [$net getBTerms] {
      dict incr hold_sinks "output ports"
    }
  }
}
foreach kind [lsort [dict keys $hold_sinks]] {
  puts [format "  hold buffers lead to %-24s %6d pins" $kind [dict get $hold_sinks $kind]]
}
