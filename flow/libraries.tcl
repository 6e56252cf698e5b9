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

# serial chains of the setup repair
# repair_timing can string buffers one after another on a path that it then
# fails to mend: run 47's repair after the tree left 30 rebuffer cells in
# series, 3.5 ns, in front of the context arbiter's task address registers.
# Buffers of such a chain (a rebuffer cell driving only another one) are
# removed once four or more follow each other. Some chains are repeaters of a
# long wire, and run 48 lost them with the rest (6.5 ns of slew on the routed
# database), so the electrical repair runs again behind the removal.
proc remove_buffer_chains {args} {
  set block [ord::get_db_block]
  set follower [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        dict set follower [[$iterm getInst] getName] [$inst getName]
      }
    }
  }
  set chains {}
  set members [dict values $follower]
  dict for {head next} $follower {
    if {$head in $members} {
      continue
    }
    set chain [list $head]
    while {[dict exists $follower [lindex $chain end]]} {
      lappend chain [dict get $follower [lindex $chain end]]
    }
    if {[llength $chain] >= 5} {
      lappend chains $chain
    }
  }
  set names [concat {*}$chains]
  puts "serial rebuffer chains removed: [llength $chains], [llength $names] buffers"
  # remove_buffers with no names would remove every buffer
  if {[llength $names]} {
    remove_buffers {*}$names
    repair_design {*}$args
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
