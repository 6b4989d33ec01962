# port timing of a level at one corner, as a table for the read-back of its views: flat with
# its blocks (PORT_SOURCE=flat, the FLAT_* variables of scripts/flat_design.tcl), or its own
# view under a wrapper (PORT_SOURCE=views). Times are in ps from the clock's edge at its source:
# an input's setup is the capture edge less its latest allowed arrival, its hold the earliest
# allowed arrival less the capture edge, and an output's max and min are its arrivals.

set source $::env(PORT_SOURCE)
set table $::env(PORT_TABLE)

if { $source == "flat" } {
  source [file join [file dirname [info script]] flat_design.tcl]
  if { $flat_failed } {
    puts "port timing: the flat design has $flat_failed faults"
    exit 1
  }
} elseif { $source == "views" } {
  foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
  }
  set top $::env(PORT_TOP)
  set cells [get_lib_cells -quiet [file rootname [file tail [lindex $::env(PORT_LIBS) end]]]/$top]
  if { [llength $cells] != 1 } {
    puts "port timing: no cell $top in [lindex $::env(PORT_LIBS) end]"
    exit 1
  }

  # wrapper with the view's ports, buses rebuilt from their bits
  set ports {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_property $pin name]
    set base $name
    set index {}
    regexp {^(\w+)\[(\d+)\]$} $name -> base index
    dict lappend ports $base $index
    set direction($base) [get_property $pin direction]
  }
  set wrapper [file rootname $table].v
  set out [open $wrapper w]
  puts $out "module ${top}_wrapper ([join [dict keys $ports] {, }]);"
  dict for {base indices} $ports {
    set bits [lsearch -all -inline -not $indices {}]
    set range [expr { [llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : "" }]
    puts $out "  $direction($base) $range$base;"
  }
  puts $out "  $top u_view ([join [lmap base [dict keys $ports] { string cat .$base ( $base ) }] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${top}_wrapper

  # the mode's constraints as the level's own sessions read them
  set ::env(SIGNOFF_MODE) $::env(PORT_MODE)
  set ::env(SIGNOFF_CORNER) $::env(PORT_CORNER)
  set ::clock_tree_built 1
  read_sdc $::env(PORT_SDC)
  set_propagated_clock [all_clocks]
} else {
  puts "port timing: unknown PORT_SOURCE $source"
  exit 1
}

# one side of a port: the capture edge of its worst path, the port vertex's arrivals and
# required times of rise and fall, and the delays that the path is made of (its data delay from
# the port and the capture clock's latency, or for an output its whole arrival), in ps; empty
# where no path is timed, and "unclocked" where the worst path has no clock at the port
proc port_side { port side input } {
  set direction [expr { $input ? "-from" : "-to" }]
  set end [lindex [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
  if { $end == "" } {
    return {}
  }
  if { [$end startpoint_clock] == "NULL" } {
    return unclocked
  }
  set times {}
  set pin [sta::get_port_pin $port]
  foreach vertex [$pin vertices] {
    if { $vertex == "NULL" } {
      continue
    }
    foreach rf {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
      if { $path == "NULL" || abs([$path required]) > 1e-6 } {
        continue
      }
      lappend times [expr { [$path arrival] * 1e12 }] [expr { [$path required] * 1e12 }]
    }
  }
  if { [llength $times] == 0 } {
    return {}
  }
  set arrivals [lmap {arrival required} $times { set arrival }]
  set start [expr { $side == "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals] }]
  set delays [expr { $input ? [$end data_arrival_time] * 1e12 - $start + abs([$end target_clk_delay] * 1e12) : $start }]
  return [list [expr { [$end target_clk_time] * 1e12 }] $times $delays]
}

sta::find_timing
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set out [open $table.tmp w]
set timed 0
set untimed 0
foreach port [lsort -dictionary -index 0 [lmap port [concat [all_inputs] [all_outputs]] { list [get_full_name $port] $port }]] {
  lassign $port name port
  if { $name in $clock_ports } {
    continue
  }
  set input [expr { [get_property $port direction] == "input" }]
  set checks [expr { $input ? {setup max hold min} : {output_max max output_min min} }]
  foreach {check side} $checks {
    set found [port_side $port $side $input]
    if { [llength $found] < 3 } {
      puts $out "$name\t$check\t[expr { $found == "" ? "untimed" : $found }]\t-"
      incr untimed
      continue
    }
    lassign $found edge times delays
    set arrivals {}
    set requireds {}
    foreach {arrival required} $times {
      lappend arrivals $arrival
      lappend requireds $required
    }
    switch $check {
      setup { set value [expr { $edge - [tcl::mathfunc::min {*}$requireds] }] }
      hold { set value [expr { [tcl::mathfunc::max {*}$requireds] - $edge }] }
      output_max { set value [tcl::mathfunc::max {*}$arrivals] }
      output_min { set value [tcl::mathfunc::min {*}$arrivals] }
    }
    puts $out [format "%s\t%s\t%.2f\t%.2f" $name $check $value $delays]
    incr timed
  }
}
close $out
file rename -force $table.tmp $table
puts "port timing, $source, corner $::env(PORT_CORNER): $timed port checks timed, $untimed untimed or unclocked, table $table"
if { $timed == 0 } {
  exit 1
}
