read_db $::env(RESULTS_DIR)/$::env(SCAN_ENABLE_DB)
set block [ord::get_db_block]
set limit $::env(SCAN_ENABLE_MAX_FANOUT)

# the scan_en tree from the port through buffers and inverters, level by level
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 931 "scan_en is not connected"
}
set report [open $::env(RESULTS_DIR)/scan_enable.rpt w]
puts $report [format "%-5s %-28s %-24s %6s" level driver cell fanout]
set frontier [list [list [$port getNet] scan_en port 0 0]]
set drivers 0
set widest 0
set deepest 0
set over {}
set inverted {}
array set reached {}
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net driver cell level parity
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [$inst getName] $master [expr {$level + 1}] \
              [expr {$parity ^ [string match INV* $master]}]]
          }
        }
      } else {
        set reached([$inst getName]/[[$iterm getMTerm] getName]) $parity
        if {$parity} {
          lappend inverted [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    puts $report [format "%-5d %-28s %-24s %6d" $level $driver $cell $fanout]
    incr drivers
    set widest [expr {max($widest, $fanout)}]
    set deepest [expr {max($deepest, $level)}]
    if {$fanout > $limit} {
      lappend over "$driver ($fanout)"
    }
  }
  set frontier $next
}

# every SE pin of a scan flop and clock gate hangs on the tree
set missing 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    if {![info exists reached([$inst getName]/SE)]} {
      incr missing
    }
  }
}
set summary [format "scan_en: %d drivers in %d levels, fanout at most %d (limit %d), %d loads, %d inverted, %d scan pins off the tree" \
  $drivers [expr {$deepest + 1}] $widest $limit [array size reached] [llength $inverted] $missing]
puts $report $summary
close $report
puts $summary
if {[llength $over]} {
  utl::error FLW 932 "scan_en drivers over $limit loads: [join [lrange $over 0 9] {, }]"
}
if {[llength $inverted] || $missing} {
  utl::error FLW 933 "scan_en reaches [llength $inverted] pins inverted and misses $missing scan pins"
}
