set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set longest $::env(SCAN_MAX_LENGTH)

# the pins are fixed, so the flow skipped its placement without pins, and
# the chains are stitched on a placement of this hook's own
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# scan flops by x
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set count [llength $flops]
if {$count > $chains * $longest} {
  utl::error FLW 921 "$count scan flops do not fit $chains chains of $longest"
}
set flops [lsort -integer -index 0 $flops]

# no chain ends on the first stage of a synchronizer, as crossings checks
# forbid. If one falls last, the last flop that is none moves to the end.
set first_stages $::env(SCAN_FIRST_STAGES)

# the flops are cut into 2 x SCAN_CHAINS vertical strips of equal count, west
# to east, and chain k runs down strip 2k and back up strip 2k+1, so that both
# its ends lie near the north edge. Chains invert, as SDFH has only QN.

for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  foreach strip [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
    set from [expr {$strip * $count / (2 * $chains)}]
    set to [expr {($strip + 1) * $count / (2 * $chains) - 1}]
    set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer -index 1 $direction [lrange $flops $from $to]] {
      lappend order [lindex $flop 2]
    }
  }
  if {[string match $first_stages [[lindex $order end] getName]]} {
    set index [llength $order]
    while {[incr index -1] >= 0 && [string match $first_stages [[lindex $order $index] getName]]} {}
    if {$index < 0} {
      utl::error FLW 922 "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName].scan_out"]
      [$flop findITerm QN] connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $net
  if {$tied ne "NULL" && [$tied getBTermCount] == 0} {
    set drivers [$tied getITerms]
    set tie [[lindex $drivers 0] getInst]
    if {[llength $drivers] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    if {[$tied getITermCount] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts [format "scan chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
