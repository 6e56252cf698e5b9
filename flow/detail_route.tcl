source flow/libraries.tcl

read_db $flow_dir/7_1_groute.odb
set ::clock_tree_built 1
read_constraints constraints/pta_func.sdc
set_flow_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# fill
# Filler without decap goes in ahead of the router, so that it routes against
# complete rows. The kit's decap cells break Metal1 spacing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# detailed route
file mkdir $flow_dir/reports
set route_options [list \
  -output_drc $flow_dir/reports/droute_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]
# A first look at a design that does not route clean yet may stop after the
# router's pass DROUTE_ITERATIONS (0 being its first), with its violations
# left for the checks to count, and then skips the antenna rounds.
set antenna_rounds 3
if {$::env(DROUTE_ITERATIONS) ne ""} {
  lappend route_options -droute_end_iter $::env(DROUTE_ITERATIONS)
  set antenna_rounds 0
}
detailed_route {*}$route_options

# antennas
antenna_rounds $antenna_rounds $fill_cells $route_options
check_antennas -report_file $flow_dir/reports/droute_antennas.txt

write_db $flow_dir/7_2_droute.odb
