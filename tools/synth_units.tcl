# every module kept with its borders, so that the cells of a unit are those of
# its own RTL. no optimisation crosses a border, which puts the total a few
# percent over the flat netlist of the level
set_keep_hierarchy -all

# parameters of the top for this count alone, one name=value a word. they are
# given here and not in synth.tcl, which is in the key of the level's synthesis
set parameters {}
if { [info exists ::env(SYNTH_PARAMETERS)] } {
  set parameters $::env(SYNTH_PARAMETERS)
}
foreach parameter $parameters {
  read_rtl -parameter $parameter
}

source [file join [file dirname [info script]] synth.tcl]

# cells, registers and area under each instance of the top. kept levels are
# joined by a slash, so the unit is the name before the first one
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set unit [expr { [string first / $name] < 0 ? "(own)" : [lindex [split $name /] 0] }]
  if { ![info exists cells($unit)] } {
    set cells($unit) 0
    set flops($unit) 0
    set macros($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  if { [get_property $cell is_macro] } {
    incr macros($unit)
  } elseif { [dict exists $registers $name] } {
    incr flops($unit)
  }
  set area($unit) [expr { $area($unit) + [get_property $cell area] }]
}

set order {}
foreach unit [array names cells] {
  lappend order [list $cells($unit) $unit]
}
set out [open $::env(SYNTH_UNITS) w]
puts $out "# cells of each unit of $top, written by tools/synth_units.tcl"
if { [llength $parameters] > 0 } {
  puts $out "# parameters: [join $parameters]"
}
puts $out [join {unit cells registers area_um2 macros} \t]
set total {0 0 0.0 0}

foreach entry [lsort -index 0 -integer -decreasing $order] {
  set unit [lindex $entry 1]
  puts $out [join [list $unit $cells($unit) $flops($unit) [format %.1f $area($unit)] $macros($unit)] \t]
  lassign $total all_cells all_flops all_area all_macros
  set total [list [expr { $all_cells + $cells($unit) }] [expr { $all_flops + $flops($unit) }] \
    [expr { $all_area + $area($unit) }] [expr { $all_macros + $macros($unit) }]]
}
lassign $total all_cells all_flops all_area all_macros
puts $out [join [list total $all_cells $all_flops [format %.1f $all_area] $all_macros] \t]
close $out
