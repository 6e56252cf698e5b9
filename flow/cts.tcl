source flow/libraries.tcl

read_db $flow_dir/5_3_resized.odb
read_constraints constraints/pta_func.sdc
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]

# sram clock pins
# The tree builder would put the macros on a tree of their own and balance it
# against the registers. Their clock pins are taken off the clock net here and
# fed from early branches of the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins $inst $iterm
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[dict size $macro_pins] != $macro_count} {
  error "$macro_count macros, but [dict size $macro_pins] of them on the clock net"
}
dict for {inst iterms} $macro_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# clock tree
# Liberty limits every net to a fanout of 8, clock nets too, so the leaf
# clusters hold at most 8 sinks. Across the 4.6 mm strip the delay of the
# trunk is mostly buffer delay, so its buffers stand 300 um apart; at 200 um
# the insertion delay grew by half a nanosecond, and at 500 um the skew grew.
# Dummy loads are left out, because they would drive nothing.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -distance_between_buffers 300 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets

# clock nets over the fanout limit
# The tree builder gives a gated branch of 9 to 32 registers one root buffer
# and no leaves. Run 9 had 61 such nets at a fanout of 16 and 32. Their sinks
# are cut by location into groups of at most 8, each behind a buffer of its own.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set sink_count [llength $sinks]
  if {$sink_count <= 8} {
    continue
  }
  set group_count [expr {($sink_count + 7) / 8}]
  if {$group_count > 8} {
    error "clock net [$net getName] has $sink_count sinks, too many for one level of leaf buffers"
  }
  set group_size [expr {($sink_count + $group_count - 1) / $group_count}]
  set sinks [lsort -integer -index 1 $sinks]
  for {set first 0} {$first < $sink_count} {incr first $group_size} {
    set group [lrange $sinks $first [expr {$first + $group_size - 1}]]
    set buffer [odb::dbInst_create $block $leaf_master clock_split_$split_count]
    set leaf [odb::dbNet_create $block clock_split_net_$split_count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $leaf
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_count
  }
}
global_connect
puts "clock nets over the fanout limit: $split_count leaf buffers added"
detailed_placement

# propagated clocks
set ::clock_tree_built 1
read_constraints constraints/pta_func.sdc
estimate_parasitics -placement

# early branches
# Each macro's clock pins hang on a buffer of their own. It stands beside the
# driver of the tree net whose arrival at the slow corner, plus the delay of
# the branch, lies closest to the lead below the mean arrival at the
# registers. The tree net then takes only a short stub, and the buffer drives
# the wire to the macro. The early clock widens the read path into the
# capture registers and the hold window on the macro inputs, and takes the
# same time from the address and data paths, which have several nanoseconds
# to spare.
set sram_lead 0.5
set branch_delay 0.15
set register_mean [mean_clock_arrival core_clk slow]
set target [expr {$register_mean - $sram_lead - $branch_delay}]

# A tap must lie on the free-running tree. The tree builder names the buffers
# below a clock gate clkbuf_* as well, and in a trial with engine 1 in the
# east a macro was hung on the branch behind a context request's gate.
proc free_running {net} {
  global clock_net
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] || ![free_running $net]} {
    continue
  }
  # one more sink must stay within the fanout limit
  if {[llength [$net getITerms]] > 8} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lassign [[$driver getInst] getLocation] x y
  lappend taps [list $net [get_property $pin arrival_max_rise] $x $y]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
dict for {macro iterms} $macro_pins {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }

  # A tap 1 mm further away must arrive 0.2 ns closer to the target.
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($arrival - $target) + 0.2e-3 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  lassign $best tap_net tap_arrival tap_x tap_y
  set taps [lsearch -all -inline -not -exact -index 0 $taps $tap_net]

  set name [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set buffer [odb::dbInst_create $block $buffer_master clock_early_$name]
  set branch [odb::dbNet_create $block clock_early_net_$name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm X] connect $branch
  foreach iterm $iterms {
    $iterm connect $branch
  }
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: early branch from %s, %.3f ns" [$macro getName] [$tap_net getName] $tap_arrival]
}
global_connect
detailed_placement
estimate_parasitics -placement

# tree reports
file mkdir $flow_dir/reports
report_cts -out_file $flow_dir/reports/cts.txt
report_clock_latency > $flow_dir/reports/cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/cts_tree_setup.txt
puts [format "register clock arrival, slow corner mean: %.3f ns" [mean_clock_arrival core_clk slow]]
puts "setup after the tree, worst of both corners:"
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_db $flow_dir/6_1_cts.odb
