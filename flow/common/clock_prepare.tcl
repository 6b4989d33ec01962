set block [ord::get_db_block]

# tree wires are estimated as M5, on which the tree is routed, rather than by
# the platform's mean clock wire (51 ohm/um against 19)
set_wire_rc -clock -layer M5

# the tree builder gives macros a tree of their own, clocked apart from the
# registers, so their clock pins are held back here and join the register
# tree after it is built (clock_repair.tcl)
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend clock_nets [$port getNet]
    }
  }
}

set ::macro_clock_pins {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
if {[llength $::macro_clock_pins] != $macros} {
  utl::error FLW 931 "found [llength $::macro_clock_pins] macro clock pins on the clock ports' nets for $macros macros"
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held back"
