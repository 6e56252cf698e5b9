source flow/libraries.tcl

# electrical repair
# The placed netlist is the one that the utilization rule counts. Its reset
# and read-bus nets still drive thousands of pins, so slew, capacitance and
# fanout are repaired in a stage of its own before timing is judged.
read_db $flow_dir/5_place.odb
read_constraints constraints/pta_func.sdc
set_flow_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The smallest buffer drives a net across a unit at about 1 ns a stage, and
# repair built whole fanout trees from it. Leaving it out of repair halved the
# placed TNS.
set_dont_use [concat $dont_use sg13g2_buf_1]

# constant nets
# Synthesis leaves one tie cell for each constant level, which drives every
# unused reset pin and tied macro input across the block, and repair passes
# over tie nets and over the scan enable nets that both modes hold by case
# analysis. Each tie load gets a cell of its own, and the case analysis is
# lifted while the scan enable trees are built.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
unset_case_analysis [get_ports {scan_en test_mode}]

keep_synchronizer

# port buffers
# A port that meets logic directly puts the block's wiring on the pin. Each
# port gets a buffer at its pin before repair, with the case analysis of the
# scan enable and test mode lifted so that those two are buffered too.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
keep_port_buffers

remove_gain_trees 4
estimate_parasitics -placement

# Several cells come in one drive strength only (o21ai_1, nand4_1, xnor2_1),
# and on run 56 the walker's deepest paths drove 0.1 pF of wire through them
# at 1.8 to 2.1 ns of slew, inside the Liberty limit of 2.5 ns, so neither
# repair buffered them. The electrical repair therefore aims at 0.8 ns, and the
# limit goes back to the Liberty's default behind it.
set_max_transition 0.8 [current_design]
repair_design
set_max_transition 2.5074 [current_design]
read_constraints constraints/pta_func.sdc
detailed_placement
estimate_parasitics -placement
puts "setup after electrical repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# timing repair
# Repair follows the worst endpoint only and stops after a fixed number of
# moves, so that the stage's time stays bounded while placed timing is still
# far from the clock. What it leaves is the RTL's to fix.
repair_timing -setup -repair_tns 0 -max_iterations 400
detailed_placement
check_placement
estimate_parasitics -placement

file mkdir $flow_dir/reports
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $flow_dir/reports/resized_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/resized_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/resized_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/resized_electrical.txt
puts "setup, worst of both corners:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "hold, worst of both corners:"
report_worst_slack -min -digits 3
report_design_area

write_db $flow_dir/5_3_resized.odb
