source flow/libraries.tcl

read_db $flow_dir/7_3_eco.odb
set ::clock_tree_built 1
read_constraints constraints/pta_func.sdc

# names
# A Verilog module holds nets and cells in one name space, so a net that
# shares a cell's name makes the written netlist unreadable. Run 9's tree
# stage named each early branch's buffer and net alike.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from cells: $renamed"

# final checks
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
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
