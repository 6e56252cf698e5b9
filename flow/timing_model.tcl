set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set flow_dir $::env(FLOW_DIR)
set corner $::env(MODEL_CORNER)
set_thread_count $::env(NUM_CORES)

# one corner
# With both corners loaded, write_timing_model gave the fast model the slow
# corner's clock-to-output, so each model is made in a session of its own.
set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

read_db $flow_dir/route/pta_final.odb
read_spef $flow_dir/views/pta_$corner.spef
report_parasitic_annotation

# The functional constraints, with clocks propagated, from a copy in which
# clk has no driving cell. The model counts the clock port's driving cell
# into every arc, so the chip's own clock driver would be counted twice.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $flow_dir/timing_model/pta_func.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found|matches nothing} $messages]} {
  error "constraint names that match nothing"
}

puts "setup at the $corner corner:"
report_worst_slack -max -digits 3
puts "hold at the $corner corner:"
report_worst_slack -min -digits 3
write_timing_model -library_name pta_$corner -cell_name pta $flow_dir/views/pta_$corner.lib
