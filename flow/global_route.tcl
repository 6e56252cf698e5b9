source flow/libraries.tcl

read_db $flow_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints constraints/pta_func.sdc
set_dont_use $dont_use
set_flow_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# antenna cells at the macro edges
# The router's antenna check stops at a macro's pins, while the kit's deck
# also follows the wire inside. A diode therefore stands beside every macro
# input and beside every gate that a macro output drives, before the nets are
# routed. The diodes of the macro inputs go just beyond the halo that faces
# the core, where the nearest rows are.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set halo 40.0
set row_height 3.78
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master antenna_macro_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      if {[$pin yMin] < $middle} {
        set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo + $row_height}]]}]
      } else {
        set y [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
      }
      add_diode $net [$pin xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lassign [[$sink getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "antenna cells at macro edges: $diodes"
global_connect
detailed_placement
check_placement

# layer adjustments
# Runs 12 to 14 held back 5% of Metal3 and none of Metal5. Global routing
# then reported 1,753 edges of overflow, but the detailed router's first pass
# left 124,135 violations, most of them shorts on Metal2 and Metal3, so the
# router counted on tracks that pin access and via landings take. Metal3
# therefore keeps 30% and Metal5 10% back, while Metal2 keeps half free as
# before.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# clock net rules
# The tree builder gives its nets a double-spacing rule (1,689 nets on run
# 10). While overflow remains after the congestion iterations, the router
# takes the rule off one net and runs all iterations again, 12 minutes a
# round on run 10, so the rules are taken off before routing.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "nets without their tree rule: $ruled"

# global route
# The router stops with an error when overflow remains, which fails the stage.
# A first look at a design that does not route yet may stop after
# GROUTE_ITERATIONS congestion iterations and keep its overflow.
file mkdir $flow_dir/reports
set route_options [list -congestion_report_file $flow_dir/reports/congestion.rpt -verbose]
if {$::env(GROUTE_ITERATIONS) ne ""} {
  lappend route_options -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion
} else {
  lappend route_options -congestion_iterations 50
}
global_route {*}$route_options

# timing repair on global-route parasitics
# Run 41 reached global route with no overflow, then lost 0.18 ns more in
# detailed routing, and the routed repair could only size cells on ideal
# wires. The repair therefore runs here as well, where changed nets get a
# global route of their own, with a margin for what detailed routing adds.
if {$::env(GROUTE_ITERATIONS) eq ""} {
  estimate_parasitics -global_routing
  puts "global route before its repair, setup, worst of both corners:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  keep_synchronizer
  keep_port_buffers
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.2 -repair_tns 100
  # The nets that the timing repair changes have no global route yet, so the
  # electrical repair behind it first routes them.
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_timing.rpt
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -hold -hold_margin 0.05
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair_timing.rpt
  check_placement
}

# antennas
# Each repair round routes the changed nets again against the congestion. On
# run 11, which kept 3,376 edges of overflow, the first round had not ended
# after 65 minutes, so a first look skips it, as the detailed route's first
# look skips its antenna rounds, and the checks count what is left.
if {$::env(GROUTE_ITERATIONS) eq ""} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  check_placement
}
check_antennas -report_file $flow_dir/reports/groute_antennas.txt

# congestion map
# The map exists only in a session with the GUI, so make runs this stage with
# an offscreen one.
gui::dump_heatmap Routing $flow_dir/reports/congestion_map.csv
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::fit
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 2400 $flow_dir/reports/congestion.png

# timing at global route
# Timing and electrical repair on the global-route parasitics are left to the
# repair on the routed database. On run 27 (5,255 edges of overflow) the
# electrical repair here had not finished its first pass over 141,140 nets
# after an hour, and run 18's timing repair had not ended within an hour.
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/groute_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/groute_hold.txt
puts "setup, worst of both corners:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "hold, worst of both corners:"
report_worst_slack -min -digits 3
report_design_area

write_db $flow_dir/7_1_groute.odb
