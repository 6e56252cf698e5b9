source flow/libraries.tcl

read_db $flow_dir/5_3_resized.odb
read_constraints constraints/pta_func.sdc
set_dont_use $dont_use
set_flow_rc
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
# Every register lies the same number of cells below the clk pin: a trunk
# to the middle of the core, a binary tree over 16 x 2 tiles, a tap and two
# twig levels in each tile, a clock gate or its free-running stand-in, a
# gate buffer and a leaf. The tree builder put the gates on a tree of their
# own and balanced it against the registers with chains of up to 13 delay
# buffers, which it took for about 0.099 ns each against 0.122 ns at the slow
# corner and 0.085 ns at the fast one, and its register tree ran leaf wires
# of up to 1 mm. Its skew was 0.739 ns at the slow corner and 0.648 ns at
# the fast one. This tree gives 0.221 and 0.153 ns, with the mean insertion
# delay 0.31 ns shorter.
set db [ord::get_db]
set tree_master [$db findMaster sg13g2_buf_16]
set leaf_master [$db findMaster sg13g2_buf_8]
set free_master [$db findMaster sg13g2_buf_1]
set gate_master [$db findMaster sg13g2_slgcp_1]
set repeater_distance [ord::microns_to_dbu 300]
set leaf_span [ord::microns_to_dbu 150]
set group_span [ord::microns_to_dbu 800]
set twig_span [ord::microns_to_dbu 200]
set tile_columns 16
set tile_rows 2
set unbounded 1000000000

proc bounds {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Items {object x y} are cut along their longer side until every group holds
# at most $size of them within a half perimeter of $span.
proc cluster {items size span} {
  set count [llength $items]
  set parts [expr {($count + $size - 1) / $size}]
  lassign [bounds $items] x0 y0 x1 y1
  if {$parts <= 1 && ($count <= 1 || $x1 - $x0 + $y1 - $y0 <= $span)} {
    return [list $items]
  }
  set parts [expr {max($parts, 2)}]
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set first [expr {round($count * ($parts / 2) / double($parts))}]
  return [concat [cluster [lrange $items 0 [expr {$first - 1}]] $size $span] \
    [cluster [lrange $items $first end] $size $span]]
}

set cell_count 0
proc clock_cell {master kind x y} {
  global block cell_count
  set inst [odb::dbInst_create $block $master clock_${kind}_$cell_count]
  set net [odb::dbNet_create $block clock_${kind}_net_$cell_count]
  incr cell_count
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst loads} {
  set net [[$inst findITerm X] getNet]
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc leaves {registers} {
  global leaf_master leaf_span
  set result {}
  foreach group [cluster $registers 8 $leaf_span] {
    set leaf [clock_cell $leaf_master leaf {*}[centre $group]]
    drive $leaf $group
    lappend result [list [$leaf findITerm A] {*}[centre $group]]
  }
  return $result
}

# tree sinks
set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {[$inst getMaster] eq $gate_master} {
    lappend gates $inst
  } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm Q] ne "NULL"} {
    lappend free [list $iterm $x $y]
  } else {
    error "[$inst getName]/[[$iterm getMTerm] getName] on the clock net is neither a register nor a clock gate"
  }
}

# gated branches
# A gate keeps at most 8 leaves of 8 registers within 800 um, and is copied
# for every further group of its registers. Each gate stands among its
# registers and drives one buffer only, so that its delay does not follow
# its fanout.
set twig_loads {}
set copy_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $iterm $x $y]
    }
  }
  set pending [list $registers]
  set groups {}
  while {[llength $pending]} {
    set group [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lassign [bounds $group] x0 y0 x1 y1
    if {[llength [cluster $group 8 $leaf_span]] <= 8 && $x1 - $x0 + $y1 - $y0 <= $group_span} {
      lappend groups $group
    } else {
      lappend pending {*}[cluster $group [expr {([llength $group] + 1) / 2}] $unbounded]
    }
  }
  set index 0
  foreach group $groups {
    set group_leaves [leaves $group]
    lassign [centre $group_leaves] x y
    if {$index == 0} {
      set copy $gate
      set copy_net $gated_net
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      incr copy_count
    }
    $copy_net setSigType CLOCK
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set buffer [clock_cell $tree_master gate_buffer $x $y]
    drive $buffer $group_leaves
    [$buffer findITerm A] connect $copy_net
    lappend twig_loads [list [$copy findITerm CLK] $x $y]
    incr index
  }
}
puts "clock gates: [llength $gates], copies added: $copy_count"

# free-running branches
# A sg13g2_buf_1 stands in for the clock gate. Both drive one buffer input
# and change delay alike with load, and the buffer is about 40 ps faster at
# the slow corner.
foreach group [cluster [leaves $free] 8 $group_span] {
  lassign [centre $group] x y
  set stand_in [clock_cell $free_master free $x $y]
  set buffer [clock_cell $tree_master gate_buffer $x $y]
  drive $buffer $group
  [$buffer findITerm A] connect [[$stand_in findITerm X] getNet]
  lappend twig_loads [list [$stand_in findITerm A] $x $y]
}

# twigs in each tile
set core [$block getCoreArea]
set tile_width [expr {[$core dx] / $tile_columns}]
set tile_height [expr {[$core dy] / $tile_rows}]
set tiles [dict create]
foreach sink $twig_loads {
  lassign $sink iterm x y
  set column [expr {min(max(($x - [$core xMin]) / $tile_width, 0), $tile_columns - 1)}]
  set row [expr {min(max(($y - [$core yMin]) / $tile_height, 0), $tile_rows - 1)}]
  dict lappend tiles $column,$row $sink
}
set tap_loads [dict create]
dict for {tile sinks} $tiles {
  set upper {}
  foreach group [cluster $sinks 8 $twig_span] {
    set twig [clock_cell $tree_master twig {*}[centre $group]]
    drive $twig $group
    lappend upper [list [$twig findITerm A] {*}[centre $group]]
  }
  set top {}
  foreach group [cluster $upper 8 $unbounded] {
    set twig [clock_cell $tree_master twig {*}[centre $group]]
    drive $twig $group
    lappend top [list [$twig findITerm A] {*}[centre $group]]
  }
  if {[llength $top] > 8} {
    error "tile $tile holds [llength $sinks] gates and stand-ins, more than two twig levels serve"
  }
  dict set tap_loads $tile $top
}

# trunk and branches
# Each branch point stands in the middle of its half of the core, and every
# segment carries a buffer each 300 um, so that every tap lies at the same
# wire length and stage count from the clk pin. The trunk runs from the pin
# to the middle of the core.
proc segment {net from_x from_y to_x to_y kind} {
  global tree_master repeater_distance
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, ($length + $repeater_distance - 1) / $repeater_distance)}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
    set buffer [clock_cell $tree_master [expr {$step < $steps ? "trunk" : $kind}] $x $y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm X] getNet]
  }
  return $net
}

proc branch {net from_x from_y column0 row0 column1 row1} {
  global core tile_width tile_height tap_loads
  set used 0
  for {set column $column0} {$column < $column1} {incr column} {
    for {set row $row0} {$row < $row1} {incr row} {
      if {[dict exists $tap_loads $column,$row]} {
        incr used
      }
    }
  }
  if {!$used} {
    return
  }
  set x [expr {[$core xMin] + ($column0 + $column1) * $tile_width / 2}]
  set y [expr {[$core yMin] + ($row0 + $row1) * $tile_height / 2}]
  if {$column1 - $column0 == 1 && $row1 - $row0 == 1} {
    set tap_net [segment $net $from_x $from_y $x $y tap]
    set tap [[$tap_net getFirstOutput] getInst]
    drive $tap [dict get $tap_loads $column0,$row0]
    return
  }
  set node [segment $net $from_x $from_y $x $y branch]
  if {$column1 - $column0 > 1 && (($column1 - $column0) * $tile_width >= ($row1 - $row0) * $tile_height || $row1 - $row0 == 1)} {
    set half [expr {($column0 + $column1) / 2}]
    branch $node $x $y $column0 $row0 $half $row1
    branch $node $x $y $half $row0 $column1 $row1
  } else {
    set half [expr {($row0 + $row1) / 2}]
    branch $node $x $y $column0 $row0 $column1 $half
    branch $node $x $y $column0 $half $column1 $row1
  }
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [clock_cell $tree_master trunk [$core xMin] [$pin_box yCenter]]
[$root findITerm A] connect $clock_net
branch [[$root findITerm X] getNet] [$core xMin] [$pin_box yCenter] 0 0 $tile_columns $tile_rows
global_connect
puts "clock tree: $cell_count buffers"
detailed_placement

# inputs of the copied gates
# The copies add loads to the enable nets and to the scan enable trees. Repair
# passes over the scan enable nets while both modes hold them by case
# analysis, so it is lifted here as in the placement repair. A second pass
# repairs the long nets that the first leaves behind its new fanout buffers
# (four scan enable pins of copies at the west end, 3.5 ns of slew).
set_dont_use [concat $dont_use sg13g2_buf_1]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_design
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

# A tap must lie on the free-running tree, above the clock gates and their
# stand-ins. A macro once hung on the branch behind a context request's gate.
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
  if {$driver eq "NULL" || ![regexp {^clock_(trunk|branch|tap|twig)_} [[$driver getInst] getName]] || ![free_running $net]} {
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
report_clock_latency > $flow_dir/reports/cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $flow_dir/reports/cts_tree_setup.txt
puts [format "register clock arrival, slow corner mean: %.3f ns" [mean_clock_arrival core_clk slow]]
puts "setup after the tree, worst of both corners:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "hold after the tree, worst of both corners:"
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_db $flow_dir/6_1_cts.odb
