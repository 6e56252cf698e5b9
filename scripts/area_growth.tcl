# Standard-cell area of each database by kind of cell, to show where the
# growth between stages comes from. Cells that synthesis named carry a
# hierarchical name; cells that the flow inserts carry the prefix of the
# command that made them.
# usage: ODBS="a.odb b.odb ..." openroad -exit -no_splash scripts/area_growth.tcl

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match *fill* $master] || [string match *decap* $master]} {
    return fill
  }
  if {[string match *antenna* $master]} {
    return antenna
  }
  if {[string match sg13g2_tie* $master]} {
    return tie
  }
  if {[string match sg13g2_s*df* $master] || [string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    return flop
  }
  if {[string match *lgcp* $master]} {
    return clock_gate
  }
  if {![regexp {^([A-Za-z_]+?)_?[0-9]+$} $name -> prefix]} {
    return synthesized
  }
  return inserted_$prefix
}

foreach odb $::env(ODBS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  array unset area
  array unset count
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind_of $inst]
    if {$kind eq "macro"} {
      continue
    }
    set cell [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {![info exists area($kind)]} {
      set area($kind) 0.0
      set count($kind) 0
    }
    set area($kind) [expr {$area($kind) + $cell}]
    incr count($kind)
    if {$kind ne "fill"} {
      set total [expr {$total + $cell}]
    }
  }
  puts [format "%s: %.3f mm2 without fill" [file tail $odb] [expr {$total / 1e6}]]
  foreach kind [lsort [array names area]] {
    puts [format "  %-28s %8d cells %9.4f mm2" $kind $count($kind) [expr {$area($kind) / 1e6}]]
  }
  odb::dbDatabase_destroy $db
}
