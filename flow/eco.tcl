source flow/libraries.tcl
source flow/parasitics.tcl

# A round reads a routed database and the parasitics extracted from it, and
# writes the repaired database and its own parasitics for the next round.
set round $::env(ECO_ROUND)
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_constraints constraints/pta_func.sdc
set_dont_use [concat $dont_use sg13g2_buf_1]
set_flow_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
set block [ord::get_db_block]
file mkdir $flow_dir/eco

# parasitics of the routed nets
# They come from a session of their own (flow/extract.tcl, or the previous
# round), since an extraction leaves the wires reordered.
read_corner_spefs $::env(ECO_SPEF)

proc report_slack {label} {
  puts "$label, setup, worst of both corners:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  puts "$label, hold, worst of both corners:"
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

report_slack "round $round, before"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/eco/round${round}_before_setup.txt

# cells and their nets before the change
remove_fillers
set cells_before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set nets_before [$inst getName] $nets
}

# repair
keep_synchronizer
keep_port_buffers
global_route -start_incremental
# Cells are only resized. A net that the repair makes or splits has no
# parasitics in this session and is timed as ideal, while a resized cell
# keeps its nets and their extracted wires. On run 41's routed database a
# round with 195 buffers of an electrical repair read -1.202 ns once routed,
# and a round of resizing alone -0.279 ns, from -0.961 ns. Pins are not
# swapped either, because a swap on an unchanged cell would leave its wires
# on the wrong pins.
# Only nets over a slew or capacitance limit get buffers, with no margin.
# Their new nets are timed as ideal here too, but no resizing mends a net
# far over its slew limit (run 48 reached the routed database with 6.5 ns).
report_check_types -max_slew -max_capacitance -violators
repair_design
report_check_types -max_slew -max_capacitance -violators
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_pin_swap -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

# Only new and resized cells may move, so every other cell is locked while
# the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the nets whose pins changed
set touched [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name fields} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net_name [dict get $nets_before $name] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
    }
  }
}
# nets that the router's reader would misread
# The router's reader forms a segment from a path's points and ends it at a
# turn only when the next point carries no wire extension (drt io.cpp,
# updateNetRouting). A wire that it reads as a diagonal stops the detailed
# route with DRT-1010, so such nets are routed again too. This reads each
# wire as the router does; run 14's 68 nets at the west pins and under the
# south-west macros and run 38's 60 were read so after an extraction in the
# same session, which the ECO no longer does.
proc router_diagonal {wire} {
  set point $::odb::dbWireDecoder_POINT
  set point_ext $::odb::dbWireDecoder_POINT_EXT
  set via $::odb::dbWireDecoder_VIA
  set tech_via $::odb::dbWireDecoder_TECH_VIA
  set end $::odb::dbWireDecoder_END_DECODE
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set opcode [$decoder next]
  set turn 0
  lassign {-1 -1 -1 -1 0 0} bx by ex ey nx ny
  while {$opcode != $end} {
    if {$turn} {
      set has_begin 1
      set bx $ex
      set by $ey
    } else {
      set has_begin 0
      set bx -1
      set by -1
    }
    set has_end 0
    set turn 0
    set ex -1
    set ey -1
    set path_end 0
    while {!$path_end} {
      if {$opcode == $point || $opcode == $point_ext} {
        lassign [$decoder getPoint] x y
        if {!$has_begin} {
          set bx $x
          set by $y
          set has_begin 1
        } else {
          set ex $x
          set ey $y
          set has_end 1
        }
      } elseif {($opcode == $via || $opcode == $tech_via) && !$has_begin} {
        set bx $nx
        set by $ny
        set has_begin 1
      }
      set opcode [$decoder next]
      if {$opcode == $point && $has_end} {
        set x [lindex [$decoder getPoint] 0]
        set turn [expr {($bx == $ex) != ($ex == $x)}]
      }
      # opcodes 0 to 3 are PATH, JUNCTION, SHORT and VWIRE
      if {$opcode <= 3 || $opcode == $via || $opcode == $tech_via || $opcode == $end || $turn} {
        if {$has_end} {
          set nx $ex
          set ny $ey
        } else {
          set nx $bx
          set ny $by
        }
        set path_end 1
      }
    }
    if {$has_end && $bx != $ex && $by != $ey} {
      return 1
    }
  }
  return 0
}
set diagonal 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [router_diagonal $wire]} {
    dict set touched [$net getName] $net
    incr diagonal
  }
}
puts "eco: $diagonal nets that the router would read with a diagonal segment"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted, $removed cells removed"
global_route -end_incremental

# detailed route of the changed nets
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
set route_options [list -output_drc $flow_dir/eco/round${round}_droute_drc.rpt -verbose 1]
detailed_route {*}$route_options

# antennas
# Rerouted nets can break the ratio again (run 38's first sign-off: 16 nets),
# so the rounds of the detailed route stage are repeated here.
antenna_rounds 3 $fill_cells $route_options
check_antennas -report_file $flow_dir/eco/round${round}_antennas.txt

# The database is written ahead of the extraction below, which reorders
# the wires (see flow/extract.tcl).
write_db $::env(ECO_OUT)

# parasitics after the change, for the report and the next round
write_corner_spefs $flow_dir/eco/round${round}
read_corner_spefs $flow_dir/eco/round${round}
report_slack "round $round, after"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/eco/round${round}_after_setup.txt
report_design_area
