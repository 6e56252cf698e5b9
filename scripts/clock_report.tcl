set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]

# one corner per session
set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set sram_libraries {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/[dict get $cell_libraries $corner].lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_[dict get $sram_libraries $corner].lib
}
read_db $::env(CLOCK_ODB)
read_sdc constraints/pta_func.sdc
set_propagated_clock [all_clocks]

# The tree is reported without the constraints' on-chip variation derates.
unset_timing_derate
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0
proc check {passed label detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $label: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the flops that an input port reaches through buffers alone
proc input_registers {net registers_name logic_name} {
  upvar $registers_name registers $logic_name logic
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # antenna diodes load the net but carry no signal
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {[is_buffer $inst]} {
      input_registers [output_net $inst] registers logic
    } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend registers [plain [$inst getName]]
    } else {
      lappend logic "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}

# the flop that drives an output port through buffers alone
proc output_register {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[is_flop $driver]} {
      return [plain [$driver getName]]
    }
    if {![is_buffer $driver]} {
      return ""
    }
    set net [input_net $driver]
  }
  return ""
}

proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# clock arrival at every register
set arrival [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[regexp {^RM_} [get_property [get_cells $inst] ref_name]]} {
    continue
  }
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked $inst
    continue
  }
  dict set arrival $inst [get_property $pin arrival_max_rise]
}
check [expr {[dict size $arrival] > 0 && ![llength $unclocked]}] "registers clocked" \
  "[dict size $arrival] registers clocked, [llength $unclocked] not[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

set root_buffers 0
set root_sinks 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[is_buffer [$iterm getInst]]} {
    incr root_buffers
  } else {
    incr root_sinks
  }
}
check [expr {$root_buffers > 0 && $root_sinks == 0}] "clock tree" \
  "$root_buffers buffers and $root_sinks other cells on the clock port's net"

lassign [summary [dict values $arrival]] earliest mean latest
set skew [expr {$latest - $earliest}]
set max_skew 0.4
puts [format "corner %s: registers %d, insertion %.3f to %.3f ns, mean %.3f ns" $corner [dict size $arrival] $earliest $latest $mean]
check [expr {$skew <= $max_skew}] "register skew" [format "%.3f ns over all registers, at most %.1f" $skew $max_skew]

# port registers
# The two ready inputs drive load enables through a buffer tree by design and
# have no register of their own.
set unregistered {}
set groups [dict create ing {} host {} bist {}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(ing|host|bist)_} $port -> group] || $port in {host_tready host_desc_tready}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend unregistered "$port unconnected"
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers {}
    set logic {}
    input_registers $net registers logic
    if {[llength $registers] != 1 || [llength $logic]} {
      lappend unregistered "$port reaches [llength $registers] registers and [llength $logic] other pins"
    }
  } else {
    set registers [output_register $net]
    if {$registers eq ""} {
      lappend unregistered "$port not driven by a register through buffers"
    }
  }
  foreach register $registers {
    if {[dict exists $arrival $register]} {
      dict set groups $group $register [dict get $arrival $register]
    }
  }
}
check [expr {![llength $unregistered]}] "port registers" \
  "[llength $unregistered] ports without a register at the pin[expr {[llength $unregistered] ? ", first [lindex $unregistered 0]" : ""}]"

puts [format "%-8s %9s %8s %8s %8s %8s %10s" ports registers min mean max spread "from mean"]
dict for {group registers} $groups {
  if {![dict size $registers]} {
    check 0 "$group port registers" "none found"
    continue
  }
  lassign [summary [dict values $registers]] low average high
  puts [format "%-8s %9d %8.3f %8.3f %8.3f %8.3f %10.3f" ${group}_ [dict size $registers] $low $average $high \
    [expr {$high - $low}] [expr {$average - $mean}]]
}

# macro clock pins
# A macro clock must come from the clk pin through buffers alone, never from
# behind a clock gate.
proc free_running {net} {
  set clock_net [[$::block findBTerm clk] getNet]
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [input_net [$driver getInst]]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set leads {}
set gated {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^[AB]_CLK$} $pin_name] && [$iterm getNet] ne "NULL"} {
      set time [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
      lappend leads [expr {$mean - $time}]
      puts [format "%-40s %8.3f ns, lead %6.3f ns" "[plain [$inst getName]]/$pin_name" $time [expr {$mean - $time}]]
      if {![free_running [$iterm getNet]]} {
        lappend gated "[plain [$inst getName]]/$pin_name"
      }
    }
  }
}
if {[llength $leads]} {
  lassign [summary $leads] least
  check [expr {$least > 0}] "macro clocks" [format "%d clock pins, least lead %.3f ns on the mean register (about 0.5 planned)" [llength $leads] $least]
  check [expr {![llength $gated]}] "macro clock sources" \
    [expr {[llength $gated] ? "not free-running: [join $gated {, }]" : "every pin on the free-running tree"}]
} else {
  check 0 "macro clocks" "no macro clock pins found"
}

puts [expr {$failures ? "CLOCK FAIL ($failures)" : "CLOCK PASS"}]
if {$failures} {
  exit 1
}
