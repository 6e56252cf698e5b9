source flow/libraries.tcl
source flow/parasitics.tcl

# The port delays of both modes count from the clock pin of the register
# nearest the mean clock arrival, which the sign-off's clock_arrival script
# picks when the constraints are read. write_sdc keeps that register as the
# reference pin, so the written file times this layout as the source does,
# without the script.
set mode $::env(SDC_MODE)
read_db $flow_dir/route/pta_final.odb
read_corner_spefs $flow_dir/views/pta
set ::clock_tree_built 1
read_constraints constraints/pta_$mode.sdc

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side check} {max setup min hold} {
    puts [format "%s %s at the %s corner: worst slack %.3f ns, tns %.3f ns" $mode $check $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
write_sdc -no_timestamp -digits 4 $flow_dir/views/pta_$mode.sdc
