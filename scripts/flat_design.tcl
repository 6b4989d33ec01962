# a level read flat with its hardened blocks, in one mode at one corner, from the FLAT_*
# variables that flow/common/targets.mk sets; failures count in flat_failed, and an input
# that cannot be read ends the run

set flat_failed 0
proc flat_fail { text } {
  puts "FAIL $text"
  incr ::flat_failed
}
proc flat_give_up { text } {
  flat_fail $text
  puts "$::flat_failed failed"
  exit 1
}

foreach name {FLAT_LIBS FLAT_NETLIST FLAT_TOP FLAT_SPEF FLAT_SDC FLAT_MODE FLAT_CORNER} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    flat_give_up "input: $name is not set"
  }
}
set flat_block_netlists [expr { [info exists ::env(FLAT_BLOCK_NETLISTS)] ? $::env(FLAT_BLOCK_NETLISTS) : "" }]
set flat_block_spefs [expr { [info exists ::env(FLAT_BLOCK_SPEFS)] ? $::env(FLAT_BLOCK_SPEFS) : "" }]
if { [llength $flat_block_spefs] % 2 } {
  flat_give_up "input: FLAT_BLOCK_SPEFS needs pairs of instance and file"
}
foreach file [concat $::env(FLAT_LIBS) $flat_block_netlists $::env(FLAT_NETLIST) $::env(FLAT_SPEF) \
                $::env(FLAT_SDC) [dict values $flat_block_spefs]] {
  if { ![file readable $file] } {
    flat_give_up "input: cannot read $file"
  }
}
set flat_mode $::env(FLAT_MODE)
set flat_corner $::env(FLAT_CORNER)

# design
if { [catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  foreach netlist [concat $flat_block_netlists $::env(FLAT_NETLIST)] {
    read_verilog $netlist
  }
  link_design $::env(FLAT_TOP)
} message] } {
  flat_give_up "design: $message"
}

# parasitics: the level's, then each block copy's under its instance
if { [catch {read_spef $::env(FLAT_SPEF)} message] } {
  flat_give_up "parasitics: $message"
}
dict for {instance spef} $flat_block_spefs {
  if { [get_cells -quiet $instance] == "" } {
    flat_give_up "input: no instance $instance for $spef"
  }
  if { [catch {read_spef -path $instance $spef} message] } {
    flat_give_up "parasitics of $instance: $message"
  }
}

# the constraints as sign-off reads them, after the tree
set ::env(SIGNOFF_MODE) $flat_mode
set ::env(SIGNOFF_CORNER) $flat_corner
set ::clock_tree_built 1
if { [catch {read_sdc $::env(FLAT_SDC)} message] } {
  flat_give_up "constraints: $message"
}
set_propagated_clock [all_clocks]

# a net that a SPEF missed would be timed as an ideal wire. Drivers of nets without
# loads (a full adder's unused CON) carry no wire and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if { [regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count kind] } {
    set section [expr { $kind == "" ? "unannotated" : "partial" }]
    set declared($section) $count
  } elseif { [regexp {^\s+(\S+)$} $line -> name] && $section != "" } {
    lappend $section $name
  } elseif { [string trim $line] != "" } {
    flat_give_up "parasitics: unread line in the annotation report: $line"
  }
}
if { ![info exists declared(unannotated)] || ![info exists declared(partial)]
     || $declared(unannotated) != [llength $unannotated] || $declared(partial) != [llength $partial] } {
  flat_give_up "parasitics: the annotation report's counts and lists disagree"
}
set loaded {}
set unloaded 0
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    flat_give_up "parasitics: no pin $name"
  }
  set net [$pin net]
  set loads 0
  if { $net != "NULL" } {
    foreach other [get_pins -of_objects $net] {
      if { [get_property $other direction] != "output" } {
        incr loads
      }
    }
  }
  if { $loads } {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "$::env(FLAT_TOP) flat, mode $flat_mode, corner $flat_corner: [llength [get_cells -hierarchical *]] instances;\
  drivers without parasitics: [llength $loaded] with loads, $unloaded without; [llength $partial] partly without"
if { [llength $loaded] || [llength $partial] } {
  flat_fail "parasitics: [llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4]),\
    [llength $partial] partly without ([lrange $partial 0 4])"
}
