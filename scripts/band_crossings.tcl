# Counts the signal nets whose pins lie on both sides of each vertical cut
# through the band, by the units that they join. A cell belongs to the units
# of the flip-flops, macros and ports that it feeds.
# usage: ODB=db CUTS="x1 x2 ..." openroad -exit -no_splash scripts/band_crossings.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cuts $::env(CUTS)

proc unit_of_name {name} {
  if {[regexp {^engines\\?\[([0-9]+)\\?\]\.} $name -> engine]} {
    return engine$engine
  }
  if {[regexp {^([A-Za-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return other
}

# units of the sequential cells and macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
    set units([$inst getName]) [list [unit_of_name [$inst getName]]]
  }
}

proc fed_units {inst depth} {
  global units
  set name [$inst getName]
  if {[info exists units($name)]} {
    return $units($name)
  }
  set units($name) {}
  if {$depth > 30} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 64} {
      continue
    }
    if {[llength [$net getBTerms]] && "port" ni $found} {
      lappend found port
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        foreach unit [fed_units [$sink getInst] [expr {$depth + 1}]] {
          if {$unit ni $found} {
            lappend found $unit
          }
        }
      }
    }
  }
  set units($name) $found
  return $found
}

# nets across each cut
foreach cut $cuts {
  set total($cut) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
    continue
  }
  set xs {}
  set net_units {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE}} {
      set clock 1
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs [expr {double($x) / $dbu}]
    foreach unit [fed_units [$iterm getInst] 0] {
      if {$unit ni $net_units} {
        lappend net_units $unit
      }
    }
  }
  if {$clock || [llength $xs] < 2} {
    continue
  }
  set xs [lsort -real $xs]
  set engines [lsearch -all -inline -glob $net_units engine*]
  if {[llength $engines] == 1 && [llength $net_units] == 1} {
    set kind "inside [lindex $engines 0]"
  } elseif {[llength $engines]} {
    set kind "engine interface"
  } else {
    set kind "other units"
  }
  foreach cut $cuts {
    if {[lindex $xs 0] < $cut && [lindex $xs end] > $cut} {
      incr total($cut)
      if {[info exists count($cut,$kind)]} {
        incr count($cut,$kind)
      } else {
        set count($cut,$kind) 1
      }
    }
  }
}

foreach cut $cuts {
  set line [format "x = %5d um: %5d nets" $cut $total($cut)]
  foreach kind {"inside engine0" "inside engine1" "inside engine2" "engine interface" "other units"} {
    if {[info exists count($cut,$kind)]} {
      append line [format ", %s %d" $kind $count($cut,$kind)]
    }
  }
  puts $line
}
