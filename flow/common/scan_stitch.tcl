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

# free chains: a scan_in that reaches no cell and a scan_out that only a tie
# cell drives. At the top the other chains pass through the hardened blocks.
set free {}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set in_free [expr {$net eq "NULL" || [$net getITermCount] == 0}]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 923 "scan_in\[$chain\] has no scan_out\[$chain\]"
  }
  set net [$out_port getNet]
  set out_free 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set out_free 0
      }
    }
  }
  if {$in_free != $out_free} {
    utl::error FLW 924 "scan_in\[$chain\] and scan_out\[$chain\] are not both free"
  }
  if {$in_free} {
    lappend free $chain
  }
}
if {[llength $free] != $chains} {
  utl::error FLW 925 "[llength $free] free scan chains ([join $free {, }]), SCAN_CHAINS is $chains"
}

# clock domain of a flop: the clock port reached from its CLK pin back through
# clock gates and cells of one input, such as buffers and inverters
proc clock_port {net} {
  global clock_of_net
  set port ""
  set seen {}
  set path {}
  while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
    set name [$net getName]
    if {[info exists clock_of_net($name)]} {
      set port $clock_of_net($name)
      break
    }
    lappend seen $net
    lappend path $name
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set next [$inst findITerm CLK]
      } else {
        set inputs {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs $input
          }
        }
        if {[llength $inputs] == 1} {
          set next [lindex $inputs 0]
        }
      }
    }
    set net [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
  }
  foreach name $path {
    set clock_of_net($name) $port
  }
  return $port
}

# scan flops by x, grouped by clock domain
set domains [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 926 "scan flop [$inst getName] has a clock that reaches no clock port"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  incr count
}
if {$count == 0} {
  utl::error FLW 930 "no scan flops to stitch"
}
if {$count > $chains * $longest} {
  utl::error FLW 921 "$count scan flops do not fit $chains chains of $longest"
}
if {[dict size $domains] > $chains} {
  utl::error FLW 927 "[dict size $domains] clock domains for $chains scan chains"
}

# chains of each domain in proportion to its flops, at least one each, the
# rest by largest remainder; the largest domain takes the lowest chains
set order {}
dict for {clock flops} $domains {
  lappend order [list $clock [llength $flops]]
}
set order [lsort -integer -decreasing -index 1 [lsort -index 0 $order]]
set shares [dict create]
set given 0
foreach entry $order {
  lassign $entry clock size
  set share [expr {max(1, $size * $chains / $count)}]
  dict set shares $clock $share
  incr given $share
}
while {$given < $chains} {
  set best ""
  foreach entry $order {
    lassign $entry clock size
    set excess [expr {double($size) / $count * $chains - [dict get $shares $clock]}]
    if {$best eq "" || $excess > $best_excess} {
      set best $clock
      set best_excess $excess
    }
  }
  dict incr shares $best
  incr given
}
while {$given > $chains} {
  set best ""
  foreach entry $order {
    lassign $entry clock size
    set share [dict get $shares $clock]
    if {$share > 1 && ($best eq "" || $size / $share < $best_length)} {
      set best $clock
      set best_length [expr {$size / $share}]
    }
  }
  dict incr shares $best -1
  incr given -1
}
foreach entry $order {
  lassign $entry clock size
  set share [dict get $shares $clock]
  if {($size + $share - 1) / $share > $longest} {
    utl::error FLW 928 "$size scan flops of $clock do not fit $share chains of $longest"
  }
}

# where the constraints time each chain in a clock of its own, the split must
# be theirs (SCAN_CLOCK_CHAINS, clock and chain count in chain order)
set split {}
foreach entry $order {
  lappend split [lindex $entry 0] [dict get $shares [lindex $entry 0]]
}
if {[info exists ::env(SCAN_CLOCK_CHAINS)] && $::env(SCAN_CLOCK_CHAINS) ne "" && $split ne $::env(SCAN_CLOCK_CHAINS)} {
  utl::error FLW 929 "scan chains by clock are {$split}, SCAN_CLOCK_CHAINS is {$::env(SCAN_CLOCK_CHAINS)}"
}

# no chain ends on the first stage of a synchronizer, as crossings checks
# forbid. If one falls last, the last flop that is none moves to the end.
set first_stages $::env(SCAN_FIRST_STAGES)

# each domain's flops are cut into two vertical strips a chain of equal
# count, west to east, and chain k of the domain runs along strip 2k and back
# along strip 2k+1, so that both its ends lie near the edge of its scan pins.
# Chains invert, as SDFH has only QN.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set next_free 0
foreach entry $order {
  lassign $entry clock size
  set share [dict get $shares $clock]
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  for {set local 0} {$local < $share} {incr local} {
    set chain [lindex $free $next_free]
    incr next_free
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set south [expr {[$in_port getFirstPinPlacementStatus] ne "NONE" && [[$in_port getBBox] yMax] < $middle}]
    set order_of_chain {}
    foreach strip [list [expr {2 * $local}] [expr {2 * $local + 1}]] {
      set from [expr {$strip * $size / (2 * $share)}]
      set to [expr {($strip + 1) * $size / (2 * $share) - 1}]
      set direction [expr {($strip % 2) != $south ? "-increasing" : "-decreasing"}]
      foreach flop [lsort -integer -index 1 $direction [lrange $flops $from $to]] {
        lappend order_of_chain [lindex $flop 2]
      }
    }
    if {[string match $first_stages [[lindex $order_of_chain end] getName]]} {
      set index [llength $order_of_chain]
      while {[incr index -1] >= 0 && [string match $first_stages [[lindex $order_of_chain $index] getName]]} {}
      if {$index < 0} {
        utl::error FLW 922 "chain $chain holds only synchronizer first stages"
      }
      set order_of_chain [concat [lreplace $order_of_chain $index $index] [list [lindex $order_of_chain $index]]]
    }

    # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $net
    }
    foreach flop $order_of_chain {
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
      set tie [expr {[llength $drivers] ? [[lindex $drivers 0] getInst] : "NULL"}]
      if {[llength $drivers] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      if {[$tied getITermCount] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts [format "scan chain %d (%s): %d flops, %s to %s" $chain $clock [llength $order_of_chain] \
      [[lindex $order_of_chain 0] getName] [[lindex $order_of_chain end] getName]]
  }
}
