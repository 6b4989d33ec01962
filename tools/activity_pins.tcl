foreach library $::env(ACTIVITY_LIBS) {
  read_liberty $library
}
foreach netlist $::env(ACTIVITY_NETLISTS) {
  read_verilog $netlist
}
set top $::env(ACTIVITY_TOP)
link_design $top

# nets of the simulator's file under the scope, by their path below it
set scope [split $::env(ACTIVITY_SCOPE) /]
set source [open $::env(ACTIVITY_SAIF) r]
set header {}
set stack {}
set in_nets 0
set line_number 0
while {[gets $source line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\M} $line]} {
    if {$line ne "(SAIFILE"} {
      lappend header $line
    }
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend stack [string map {\\ {}} $name]
  } elseif {$line eq "(NET"} {
    set in_nets 1
  } elseif {$in_nets && [regexp {^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$} $line -> name states]} {
    if {[lrange $stack 0 [llength $scope]-1] eq $scope} {
      set prefix [join [lrange $stack [llength $scope] end] /]
      if {$prefix ne ""} {
        append prefix /
      }
      set net [string map {\\ {}} $name]
      set activity($prefix$net) $states
      lappend level_nets($prefix) $net
    }
  } elseif {$line eq ")"} {
    if {$in_nets} {
      set in_nets 0
    } else {
      set stack [lrange $stack 0 end-1]
    }
  } else {
    error "$::env(ACTIVITY_SAIF):$line_number: line not understood: $line"
  }
}
close $source
if {[array size activity] == 0} {
  error "$::env(ACTIVITY_SAIF) holds no net under $::env(ACTIVITY_SCOPE)"
}

# read_saif matches an instance name as written and a net name without its escapes,
# so only the brackets are escaped
proc saif_name {name} {
  if {[regexp {[\s()]} $name]} {
    error "name not fit for SAIF: $name"
  }
  return [string map {[ \\[ ] \\]} $name]
}

# each pin of a cell or macro takes the activity of its net
proc write_instance {out prefix instance_name} {
  global activity level_nets count
  puts $out "(INSTANCE [saif_name $instance_name]"
  puts $out "(NET"
  if {[info exists level_nets($prefix)]} {
    foreach net $level_nets($prefix) {
      puts $out "([saif_name $net] $activity($prefix$net))"
    }
  }
  puts $out ")"

  foreach cell [get_cells -quiet "${prefix}*"] {
    set cell_name [get_name $cell]
    if {[get_property $cell is_hierarchical]} {
      write_instance $out "$prefix$cell_name/" $cell_name
      continue
    }
    puts $out "(INSTANCE [saif_name $cell_name]"
    puts $out "(NET"
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ni {input output bidirect tristate}} {
        continue
      }
      # an unconnected pin gives the net NULL
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        incr count(unconnected)
        continue
      }
      set path [string map {\\ {}} [get_full_name $net]]
      if {![info exists activity($path)]} {
        incr count(missing)
        if {$count(missing) <= 10} {
          puts "no activity for [get_full_name $pin] on net $path"
        }
        continue
      }
      puts $out "([saif_name [get_name $pin]] $activity($path))"
      incr count(written)
    }
    puts $out ")"
    puts $out ")"
  }
  puts $out ")"
}

array set count {written 0 unconnected 0 missing 0}
set out [open $::env(ACTIVITY_OUT) w]
puts $out "(SAIFILE"
foreach line $header {
  puts $out $line
}
foreach name [lrange $scope 0 end-1] {
  puts $out "(INSTANCE [saif_name $name]"
}
write_instance $out "" [lindex $scope end]
foreach name [lrange $scope 0 end-1] {
  puts $out ")"
}
puts $out ")"
close $out
puts "activity pins: $count(written) written, $count(unconnected) unconnected, $count(missing) without a net in the file"
