source flow/libraries.tcl

read_db $flow_dir/3_scan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The block draws about 50 mA a rail (60 mW, most of it in the band's cells).
# Between TopMetal1 straps P apart, a 0.44 um Metal1 rail (0.31 ohm/um) carries
# about 0.16 uA/um and drops j r P^2 / 8, which is 0.56 mV at 302.4 um, and each
# Metal1 to TopMetal1 stack (about 17 ohm) adds 0.4 mV. Against 36 mV (3%) the
# pitch is therefore set by routing and by the top level, which joins the
# straps from TopMetal2, and a 4 um strap loses under 3 mV along half the
# block's height.
# The stacks block tracks on Metal2 to Metal5 at every rail. In run 12's
# congestion map (straps 151.2 um apart) the strap columns, 14% of the
# columns, held 23% of the cells over capacity. At 302.4 um every macro still
# spans two straps of each net, and on run 12's tree the overflow after ten
# congestion iterations fell from 3,098 to 1,753.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 302.4 -offset 132.3
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grids
# Metal5 straps cross each macro's Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
# and meet the TopMetal1 straps above. Metal5 is the only horizontal signal
# layer over the macros, so the straps stay over the macros and sparse.
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 3.0 -pitch 37.8 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $flow_dir/4_pdn.odb

# the netlist that the utilization rule counts, before placement and repair
write_def $flow_dir/4_pdn.def
