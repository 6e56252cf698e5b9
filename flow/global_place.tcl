source flow/libraries.tcl

# global placement
read_db $flow_dir/4_pdn.odb
read_constraints constraints/pta_func.sdc
set_dont_use $dont_use
set_flow_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# high-fanout nets
# Timing-driven placement buffers every net again, and it stopped with
# RSZ-2008 where a weak gate drives more loads than the fanout limit of 8
# packed close together (run 36: an o21ai_1 on the selects of 73 mux2 cells),
# since no buffer can then drive the cluster within the limit. Such nets are
# split by fanout before placement, and the nets behind the new buffers are
# held from its repair until it ends.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -pre_placement
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      lappend held_nets [$iterm getNet]
    }
  }
}
puts "nets behind fanout buffers held during placement: [llength $held_nets]"

# engine regions
# Left to itself the placer stretched each engine along the whole band, so an
# engine's own paths crossed millimetres. Each engine's cells are therefore
# held to a region of its own while the cells are spread: engine 0 between
# the west macro pairs, engine 1 from their east end to the ingress window,
# and engine 2 between the east macro pairs. The middle units keep the full
# height of the band between the engine 1 and engine 2 regions. Flip-flops
# carry their engine in their names, and a logic cell joins the engine whose
# flip-flops are all that it feeds. The regions are removed again before
# legalization.
set block [ord::get_db_block]
set engine_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [regexp {^engines\\?\[([0-9]+)\\?\]\.} [$inst getName] -> engine]} {
    dict set engine_of [$inst getName] $engine
  }
}

proc fed_engines {inst depth} {
  global engine_of fed
  set name [$inst getName]
  if {[dict exists $engine_of $name]} {
    return [list [dict get $engine_of $name]]
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return {other}
  }
  if {[info exists fed($name)]} {
    return $fed($name)
  }
  set fed($name) {}
  if {$depth > 40} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 64} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend found other
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      if {[[[$sink getInst] getMaster] isBlock]} {
        set engines other
      } else {
        set engines [fed_engines [$sink getInst] [expr {$depth + 1}]]
      }
      foreach engine $engines {
        if {$engine ni $found} {
          lappend found $engine
        }
      }
    }
  }
  set fed($name) $found
  return $found
}

# Logic that feeds an engine and another unit is left to the placer. Run 39
# lost 6 ns when an engine's pass decision reached its page free output, so
# the count is printed for each run.
set members [dict create]
set shared [dict create 0 0 1 0 2 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set engines [fed_engines $inst 0]
    if {[llength $engines] == 1 && $engines ne "other"} {
      dict lappend members [lindex $engines 0] $inst
    } elseif {[llength $engines] == 2 && "other" in $engines} {
      dict incr shared [lindex [lsearch -inline -all -not $engines other] 0]
    }
  }
}
dict for {engine count} $shared {
  puts "engine $engine: $count logic cells that also feed other units"
}
# split points of shared logic
# A shared cell that feeds its engine's own logic and other units from one
# output was left to the placer, which drew it towards the other unit: run 47
# placed an inverter of engine 2's task request beside the context arbiter,
# 1.7 mm from the walker, and the walker's own path to task_base went there
# and back (-0.911 ns). Such a cell is cloned. The original keeps the
# engine's sinks and joins its region, and the clone takes the rest.
proc sink_side {sink engine} {
  global engine_of fed
  set inst [$sink getInst]
  if {[[$inst getMaster] isBlock]} {
    return other
  }
  set name [$inst getName]
  if {[dict exists $engine_of $name]} {
    return [expr {[dict get $engine_of $name] == $engine ? "engine" : "other"}]
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return other
  }
  if {![info exists fed($name)]} {
    return mixed
  }
  set engines $fed($name)
  if {$engines eq [list $engine]} {
    return engine
  } elseif {$engine ni $engines} {
    return other
  }
  return mixed
}
set held_names [dict create]
foreach net $held_nets {
  dict set held_names [$net getName] 1
  $net setDoNotTouch 0
}
set clones 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || ![info exists fed($name)]} {
    continue
  }
  set engines $fed($name)
  if {[llength $engines] != 2 || "other" ni $engines} {
    continue
  }
  set engine [lindex [lsearch -inline -all -not $engines other] 0]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    continue
  }
  set output [lindex $outputs 0]
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set others {}
  set own 0
  set mixed 0
  foreach sink [$net getITerms] {
    if {$sink eq $output || ![$sink isInputSignal]} {
      continue
    }
    switch [sink_side $sink $engine] {
      engine {incr own}
      other {lappend others $sink}
      mixed {incr mixed}
    }
  }
  if {$mixed || !$own || ![llength $others]} {
    continue
  }
  set clone [odb::dbInst_create $block [$inst getMaster] split_$clones]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set clone_net [odb::dbNet_create $block split_net_$clones]
  [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
  foreach sink $others {
    $sink disconnect
    $sink connect $clone_net
  }
  if {[dict exists $held_names [$net getName]]} {
    lappend held_nets $clone_net
  }
  dict lappend members $engine $inst
  incr clones
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "shared cells cloned at their split point: $clones"

if {[lsort [dict keys $members]] ne {0 1 2}} {
  error "the engine regions are laid out for three engines, found: [dict keys $members]"
}

# The regions stay between the macro rows and their halos, because the placer
# does not see fixed macros inside a region.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {int(40 * $dbu)}]
# The regions also keep a strip of 50 um free in front of each macro row, for
# the logic at the macros' pins. Without it the context arbiter's cells were
# held out of the band in front of conn_high, which lies under the regions of
# engines 0 and 1, and gathered west of engine 0, whose west edge then kept
# 2,536 edges of overflow after ten iterations (run 34).
set strip_dbu [expr {int(50 * $dbu)}]
proc row_limits {x_low x_high} {
  global block core halo_dbu strip_dbu
  set bottom [$core yMin]
  set top [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    if {[$box yMin] == [$core yMin]} {
      set bottom [expr {max($bottom, [$box yMax] + $halo_dbu + $strip_dbu)}]
    } else {
      set top [expr {min($top, [$box yMin] - $halo_dbu - $strip_dbu)}]
    }
  }
  return [list $bottom $top]
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_end [$core xMin]
set east_end [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $core_middle} {
    set west_end [expr {max($west_end, [$box xMax])}]
  } else {
    set east_end [expr {min($east_end, [$box xMin])}]
  }
}
# Engines 0 and 2 take only the length of band that their cells need at the
# region density, from the inner end of the macro pairs outwards, so that
# their framing loops stay short. Run 16 gave them the whole length between
# the pairs (1,416 um), the placer spread them over it, and engine 0's walk
# missed by 3.4 ns after the placement repair (run 15: 0.55 ns).
# The placer counts each cell with its padding of one site on either side and
# adds about 8% for pin density, and after its timing repair it raises the
# target density to what the cells then need (0.76 in run 25). Regions with
# room to spare let the cells gather at the edges that face the rest of the
# block: sized at half the bare cell area (64% in the placer's count, run 27)
# the global route kept 5,255 edges of overflow after ten iterations, most at
# the west edge of engine 2 and the east edge of engine 1, and at half the
# padded area (54%) 21,084 (run 29). The regions are therefore sized to about
# 72% of the padded area in the placer's count.
set region_density 0.67
# one site on either side, as global_placement -pad_left 1 -pad_right 1 below
set pad_dbu [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
proc engine_length {engine x_low x_high} {
  global members region_density dbu pad_dbu
  set area 0.0
  foreach inst [dict get $members $engine] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth] + $pad_dbu) * [$master getHeight]}]
  }
  lassign [row_limits $x_low $x_high] bottom top
  return [expr {int($area / $region_density / ($top - $bottom))}]
}
set engine0_edge [expr {$west_end + $halo_dbu}]
set engine2_edge [expr {$east_end - $halo_dbu}]
set engine1_edge [expr {min($core_middle, $engine0_edge + [engine_length 1 $engine0_edge $core_middle])}]
set engine0_start [expr {max([$core xMin], $engine0_edge - [engine_length 0 [$core xMin] $engine0_edge])}]
set engine2_end [expr {min([$core xMax], $engine2_edge + [engine_length 2 $engine2_edge [$core xMax]])}]
set boxes [dict create \
  0 [list $engine0_start $engine0_edge] \
  1 [list $engine0_edge $engine1_edge] \
  2 [list $engine2_edge $engine2_end]]
dict for {engine span} $boxes {
  lassign $span x_low x_high
  lassign [row_limits $x_low $x_high] bottom top
  set box [list $x_low $bottom $x_high $top]
  set region [odb::dbRegion_create $block region_$engine]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region region_$engine]
  foreach inst [dict get $members $engine] {
    $group addInst $inst
  }
  puts "region $engine: [llength [dict get $members $engine]] cells in $box"
}

# Cells are spread to 60% in each bin. At 75%, run 9 placed 0.09 ns better,
# but after the clock tree and its repair its worst slack was -1.15 ns, against
# -0.23 ns at 60%. Placement is timing-driven and keeps the repair that it
# makes on the way: on run 6's netlist that took the repaired slack from -4.18
# to -1.42 ns, for about 20 minutes of placement instead of 2, while discarding
# the repair gave -3.40 ns. Routability-driven placement stays off, because it
# inflates cells beside the macro rows.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

foreach net $held_nets {
  $net setDoNotTouch 0
}

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# capture registers at their macros
# A macro's read leaves about 1.2 ns of the cycle after its clock-to-output,
# and every output feeds a capture register with no logic in front. The
# timing-driven placer still drew those registers towards their loads, the
# broadcast register and the BIST port, and buffered the macro's output on
# the way (run 18: B0's spread from x = 227 to 2,468 um, and a B3 read missed
# by 0.465 ns after the tree). The buffers between a macro and its capture
# registers are therefore removed, and each register is put just beyond the
# halo in front of its own pin, before the chains are stitched and the rows
# legalized.
set row_height [expr {int(3.78 * $dbu)}]
set buffers {}
set captures {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] < $middle} {
      set y [expr {[$box yMin] - $halo_dbu - $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo_dbu}]
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$sink getMTerm] getName] eq "D"} {
            lappend captures [list $inst [$pin xMin] $y]
          }
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
foreach capture $captures {
  lassign $capture inst x y
  $inst setLocation $x $y
}
puts "capture registers at their macros: [llength $captures], buffers removed in front: [llength $buffers]"

write_db $flow_dir/5_1_global.odb
