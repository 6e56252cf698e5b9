source flow/libraries.tcl

read_db $flow_dir/6_1_cts.odb
set ::clock_tree_built 1
read_constraints constraints/pta_func.sdc
set_dont_use [concat $dont_use sg13g2_buf_1]
set_flow_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
set block [ord::get_db_block]

# timing repair
# Setup repair takes the worst tenth of the failing endpoints only, which
# bounds its run time while placement still misses by nanoseconds. Hold is
# then repaired at both corners with a small margin.
# Run 38 lost 0.85 ns of setup from the tree (-0.114 ns) to the routed
# database on the sign-off's scaled parasitics (-0.963 ns), and the routed
# repair gains about 0.45 ns in two rounds, so setup is repaired here to a
# margin of 0.4 ns.
keep_synchronizer
keep_port_buffers
repair_design
repair_timing -setup -setup_margin 0.4 -repair_tns 10
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
estimate_parasitics -placement

# reports
file mkdir $flow_dir/reports
report_cts -out_file $flow_dir/reports/cts.txt
report_clock_skew -setup > $flow_dir/reports/cts_skew.txt
report_clock_skew -hold >> $flow_dir/reports/cts_skew.txt
report_clock_latency > $flow_dir/reports/cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/cts_hold.txt
puts [format "register clock arrival, slow corner mean: %.3f ns" [mean_clock_arrival core_clk slow]]
puts [format "register clock arrival, fast corner mean: %.3f ns" [mean_clock_arrival core_clk fast]]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set pin [get_pins [$macro getName]/A_CLK]
    puts [format "%s clock arrival: %.3f ns" [$macro getName] [get_property $pin arrival_max_rise]]
  }
}
puts "setup, worst of both corners:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "hold, worst of both corners:"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db $flow_dir/6_cts.odb
