source flow/libraries.tcl

read_db $flow_dir/7_2_droute.odb
set ::clock_tree_built 1
read_constraints constraints/pta_func.sdc
set_dont_use [concat $dont_use sg13g2_buf_1]
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
set block [ord::get_db_block]
file mkdir $flow_dir/eco

# parasitics of the routed nets
# The kit's extraction rules are typical, so both corners read the same
# parasitics and differ in their cells only.
proc read_routed_parasitics {name} {
  global platform_dir flow_dir
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $flow_dir/eco/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco/$name.spef
  }
}

proc report_slack {label} {
  puts "$label, setup, worst of both corners:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  puts "$label, hold, worst of both corners:"
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

read_routed_parasitics routed
report_slack "routed"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/eco/routed_setup.txt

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
global_route -start_incremental
repair_design
# Pins are not swapped, because a swap on an unchanged cell would leave its
# wires on the wrong pins.
repair_timing -setup -repair_tns 100 -skip_pin_swap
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
# nets with a diagonal step
# The first pass of the detailed router can leave a wire with a step in both
# x and y at an off-grid pin (run 14: 68 nets at the west pins and under the
# south-west macros). The router stops with DRT-1010 when it reads such a
# wire back, so those nets are routed again too.
proc has_diagonal_step {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set found 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
        || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
        set found 1
        break
      }
      set last $point
    }
  }
  return $found
}
set diagonal 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [has_diagonal_step $wire]} {
    dict set touched [$net getName] $net
    incr diagonal
  }
}
puts "eco: $diagonal nets with a diagonal step"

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
detailed_route -output_drc $flow_dir/eco/droute_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/eco/antennas.txt

read_routed_parasitics eco
report_slack "after the eco"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/eco/eco_setup.txt
report_design_area

write_db $flow_dir/7_3_eco.odb
