source flow/libraries.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}
read_verilog $flow_dir/1_synth.v
link_design pta

# abc buffers
# ABC leaves about one buffer per logic cell. They are all removed here, while
# there is no clock tree yet, and repair after placement buffers what the
# layout needs.
remove_buffers

read_constraints constraints/pta_func.sdc

# outline
# The outline was fixed at RTL freeze, on the netlist of commit 97f43a1. There
# the scan-inserted cells (1,800,712 um2, flops counted at the area of their
# scan versions) and the macros (1,089,166 um2) filled 50% of a 4:1 strip of
# 318 rows and 10,018 sites. Later netlists and the final revision keep it,
# and the utilization that they reach is printed.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set south_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      set south_width [expr {$south_width + [ord::dbu_to_microns [$master getWidth]]}]
    }
    continue
  }
  set scan_master [$db findMaster "sg13g2_s[string range [$master getName] 7 end]"]
  if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
    set area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set site_width 0.48
set row_height 3.78
set halo 40.0
set gap [expr {10 * $site_width}]
set ingress_window 600.0
set host_window 550.0
set rows 318
set sites 10018
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set south_row [expr {$south_width + 2 * $gap + $host_window + 4 * $halo}]
if {$core_width < $south_row} {
  error "the south macro row needs $south_row um, the core is $core_width um wide"
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%d sites, %d rows), aspect %.2f, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $sites $rows [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks
# The platform's Metal5 pitch misses the cells' grid. TopMetal1 has tracks only
# for the power straps, and TopMetal2 has none, so it stays free for the chip.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# macro rows
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set segment_buffer [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist *]
set connection_low [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist *conn_low*]
set connection_high [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist *conn_high*]
set task_low [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist *task_low*]
set task_high [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist *task_high*]
if {[llength $segment_buffer] != 4 || [llength [concat $connection_low $connection_high $task_low $task_high]] != 4} {
  error "expected four segment buffer and four context macros"
}

set core_middle [expr {($core_left + $core_right) / 2}]

# Each row is laid out from the ends of the core inwards, the west pair flush
# with the west edge and the east pair flush with the east edge, neighbours
# one gap apart. The middle of the band, where the engines meet the
# dispatcher, the context arbiter and the placement unit, is then free of
# macros over its full height. Runs 12 to 14 had the pairs beside the windows,
# and every wire from the west half crossed between the two rows' inner ends.
proc place_row {west east y orientation window} {
  set x $::core_left
  foreach name $west {
    set width [ord::dbu_to_microns [[[$::block findInst $name] getMaster] getWidth]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set x [expr {ceil(($x + $width + $::gap) / $::site_width) * $::site_width}]
  }
  set west_end [expr {$x - $::gap}]
  set x $::core_right
  foreach name [lreverse $east] {
    set width [ord::dbu_to_microns [[[$::block findInst $name] getMaster] getWidth]]
    set x [expr {floor(($x - $width) / $::site_width) * $::site_width}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set x [expr {$x - $::gap}]
  }
  set east_end [expr {$x + $::gap}]
  if {$west_end + $::halo > $::core_middle - $window / 2 || $east_end - $::halo < $::core_middle + $window / 2} {
    error "a macro pair reaches into the window: $west_end to $east_end"
  }
}

set north_height [ord::dbu_to_microns [[[$block findInst [lindex $segment_buffer 0]] getMaster] getHeight]]
place_row [lrange $segment_buffer 0 1] [lrange $segment_buffer 2 3] \
  [expr {$core_top - $north_height}] R0 $ingress_window
place_row [concat $connection_low $connection_high] [concat $task_low $task_high] \
  $core_bottom MX $host_window
foreach name [concat $segment_buffer $connection_low $connection_high $task_low $task_high] {
  [$block findInst $name] setPlacementStatus FIRM
}

# keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# Pins are spread evenly over their window in a fixed order and snapped to the
# routing tracks, so that a later revision with the same ports lands on the
# same positions whatever its netlist.
proc place_edge_pins {names edge from to layer} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set die [$::block getDieArea]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set x [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $name -layer $layer -location [list $x [expr {[ord::dbu_to_microns [$die yMax]] - 0.5}]] \
          -pin_size {0.20 1.00}
      }
      south {
        set x [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $name -layer $layer -location [list $x 0.5] \
          -pin_size {0.20 1.00}
      }
      west {
        set y [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $name -layer $layer -location [list 0.5 $y] \
          -pin_size {1.00 0.20}
      }
    }
    incr index
  }
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set ingress_pins [ports ing_tdata* ing_tkeep* ing_tuser* ing_tlast ing_tvalid ing_tready]
set host_pins [ports host_tdata* host_tkeep* host_tlast host_tvalid host_tready \
  host_desc_tdata* host_desc_tvalid host_desc_tready]
set west_pins [ports bist_wdata* bist_addr* bist_sel* bist_en bist_we bist_re scan_in* scan_en \
  test_mode clk rst_n scan_out* bist_rdata*]
if {[llength [concat $ingress_pins $host_pins $west_pins]] != [llength [$block getBTerms]]} {
  error "a port has no edge"
}

place_edge_pins $ingress_pins north [expr {$core_middle - $ingress_window / 2}] \
  [expr {$core_middle + $ingress_window / 2}] Metal4
place_edge_pins $host_pins south [expr {$core_middle - $host_window / 2}] \
  [expr {$core_middle + $host_window / 2}] Metal4

# West pins stay between the macro rows' halos, with clk near the middle of
# the band where the clock trunk starts.
set south_height [ord::dbu_to_microns [[[$block findInst [lindex $connection_low 0]] getMaster] getHeight]]
place_edge_pins $west_pins west [expr {$core_bottom + $south_height + $halo}] \
  [expr {$core_top - $north_height - $halo}] Metal3

write_db $flow_dir/2_floorplan.odb
