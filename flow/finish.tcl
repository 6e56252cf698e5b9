source flow/libraries.tcl

read_db $flow_dir/7_2_droute.odb
set ::clock_tree_built 1
read_constraints constraints/pta_func.sdc

# final checks
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}
check_antennas -report_file $flow_dir/reports/final_antennas.txt
report_design_area

file mkdir $flow_dir/route
write_db $flow_dir/route/pta_final.odb
write_def $flow_dir/route/pta_final.def
