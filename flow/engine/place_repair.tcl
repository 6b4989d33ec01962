# the lanes' pins and the die's edges lie up to 600 um apart, and the placer's repair buffers
# those wires for slew alone, so setup is repaired here on the placed wires; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# every data input keeps a buffer of its own at its pin; the placer's timing repair took
# the one of hdr_valid out for its tight budget (engine-016), and port buffers are then
# held through the later repairs. A first buffer far from the pin leaves the wire to it
# on the port, which the hand-off views lump into the pin's capacitance and time about
# 5 ps slow on a 100 um net (run handoff-readback), so such a port gets one at the pin too
set block [ord::get_db_block]
set reach [expr { $::env(PORT_BUFFER_REACH) * [$block getDbUnitsPerMicron] }]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set buffered 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set location [$inst getLocation]
    if { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) <= $reach } {
      set buffered 1
    }
  }
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if { $buffered || ![llength $loads] } {
    continue
  }
  set buffer [insert_buffer -load_pins $loads -buffer_cell $::env(PORT_BUFFER_CELL) \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name input_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]]
  set_dont_touch $buffer
  puts "port buffer: [$bterm getName] had none within $::env(PORT_BUFFER_REACH) um, [get_full_name $buffer] inserted"
}
detailed_placement
