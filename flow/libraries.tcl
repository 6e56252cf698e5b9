set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set flow_dir $::env(FLOW_DIR)

set_thread_count $::env(NUM_CORES)

# corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# OpenSTA only warns about a name that matches nothing, so its messages are
# collected while the file is read and any such warning stops the stage.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "reading $file: $message"
  }
  set unmatched [regexp -all -line {^.*(not found|matches nothing).*$} $text]
  if {$unmatched} {
    error "$file: $unmatched constraint names match nothing"
  }
}

# wire parasitics for estimates
# The platform's layer values (setRC.tcl) are a correlation of small designs.
# Against the kit's extraction rules on run 51's routed database (515 sampled
# nets, flow/rc_fit), the typical capacitance per micron of routed wire is
# 0.141, 0.200, 0.182 and 0.208 fF on Metal2 to Metal5, where the platform
# has 0.169, 0.183, 0.166 and 0.086, and 0.190 fF over all layers, where the
# platform estimates 0.173 before routing. Resistance agreed within 4%. Metal5
# at under half of its extracted value let repair leave long nets on it that
# broke the capacitance limit once extracted (run 51: 77 misses, none at
# global route). The estimates therefore take the fitted values, scaled for
# each corner as write_corner_spefs scales the extraction (1.12 slow, 0.88
# fast); resistance stays the platform's.
set fitted_capacitance {Metal2 1.41e-4 Metal3 2.00e-4 Metal4 1.82e-4 Metal5 2.08e-4}
set fitted_wire_capacitance 1.90e-4
proc set_flow_rc {} {
  global platform_dir fitted_capacitance fitted_wire_capacitance
  source $platform_dir/setRC.tcl
  set resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
  foreach {corner factor} {slow 1.12 fast 0.88} {
    dict for {layer capacitance} $fitted_capacitance {
      set_layer_rc -corner $corner -layer $layer -resistance [dict get $resistance $layer] \
        -capacitance [expr {$capacitance * $factor}]
    }
    foreach kind {-signal -clock} {
      set_wire_rc -corner $corner $kind -resistance 2.07259E-03 \
        -capacitance [expr {$fitted_wire_capacitance * $factor}]
    }
  }
}

# kept out of repair, as in synthesis
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# reset synchronizer
# The first stage must drive only the second stage, so repair never buffers
# its output net.
proc keep_synchronizer {} {
  set net [get_nets -quiet reset_sync.meta_n]
  if {![llength $net]} {
    error "reset synchronizer net reset_sync.meta_n not found"
  }
  set_dont_touch $net
}

# port buffers
# The net between a port and its own buffer carries nothing else, so repair
# never buffers it and hold and fanout buffers go behind the port buffer. The
# count of ports without one is printed for the log.
proc keep_port_buffers {} {
  set kept 0
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master ne "sg13g2_antennanp"} {
        lappend cells $master
      }
    }
    if {[llength $cells] == 1 && [llength [$net getBTerms]] == 1 && [regexp {^sg13g2_buf_} [lindex $cells 0]]} {
      $net setDoNotTouch 1
      incr kept
    } else {
      lappend bare [$bterm getName]
    }
  }
  puts "ports with a buffer of their own: $kept, without: [llength $bare]"
  if {[llength $bare]} {
    puts "  without: [lrange [lsort -dictionary $bare] 0 19]"
  }
}

# deep fanout trees of the buffering before placement
# repair_design -pre_placement splits a net by fanout before the cells have
# places, and orders the loads by required time: each buffer drives seven
# loads and the next buffer. On run 52 such trees reached 19 levels (engine
# 0's slot select), 76 trees had five levels or more, and once placed the
# loads at their far end were the worst paths (engine 1's slot select, 14
# buffers, 3.7 ns). Every tree of depth levels or more is removed after
# placement, so that the electrical repair builds it again from where its
# loads stand.
proc gain_depth {inst} {
  set depth 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match gain* [[$iterm getInst] getName]]} {
      set depth [expr {max($depth, 1 + [gain_depth [$iterm getInst]])}]
    }
  }
  return $depth
}
proc gain_members {inst} {
  set members [list [$inst getName]]
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match gain* [[$iterm getInst] getName]]} {
      lappend members {*}[gain_members [$iterm getInst]]
    }
  }
  return $members
}
proc remove_gain_trees {depth} {
  set names {}
  set trees 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match gain* [$inst getName]]} {
      continue
    }
    set root 1
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match gain* [[$iterm getInst] getName]]} {
        set root 0
      }
    }
    if {$root && [gain_depth $inst] >= $depth} {
      lappend names {*}[gain_members $inst]
      incr trees
    }
  }
  puts "fanout trees of $depth levels or more removed: $trees, [llength $names] buffers"
  # remove_buffers with no names would remove every buffer
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# antenna rounds after a detailed route
# Repair needs free sites for its diodes, so the filler comes out for each
# round and goes back before the nets are routed again.
proc antenna_rounds {rounds fill_cells route_options} {
  set round 0
  while {$round < $rounds && [check_antennas]} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route {*}$route_options
    incr round
  }
}
