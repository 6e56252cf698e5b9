# Sample of routed nets for the fit of estimate capacitance (fit.py).
# Reads a detailed-routed database (RC_ODB) and writes, for every hundredth
# signal net with a wire and a plain name, its routed length on each layer
# and via count (report_wire_length) to RC_LENGTHS.
source flow/libraries.tcl
read_db $::env(RC_ODB)
set block [ord::get_db_block]
set names {}
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr count
  if {$count % 100 == 0 && [string first "\\" [$net getName]] < 0} {
    lappend names [$net getName]
  }
}
puts "sampled nets: [llength $names] of $count"
report_wire_length -net [get_nets $names] -detailed_route -verbose -file $::env(RC_LENGTHS)
