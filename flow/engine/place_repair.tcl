# the lanes' pins and the die's edges lie up to 600 um apart, and the placer's repair buffers
# those wires for slew alone, so setup is repaired here on the placed wires; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# every data input keeps a buffer of its own at its pin; the placer's timing repair took
# the one of hdr_valid out for its tight budget (engine-016), and port buffers are then
# held through the later repairs
set block [ord::get_db_block]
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
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if { $buffered || ![llength $loads] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set buffer [insert_buffer -load_pins $loads -buffer_cell $::env(PORT_BUFFER_CELL) -location [list $x $y] \
    -buffer_name input_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]]
  set_dont_touch $buffer
  puts "port buffer: [$bterm getName] had none, [get_full_name $buffer] inserted"
}
detailed_placement

