set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# each DFFHQN becomes the SDFH of its size and threshold under its own name.
# swapMaster refuses masters whose pins differ, so the scan flop is made anew.
# SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan swap: $swapped flops swapped, $left flops without a scan twin"
