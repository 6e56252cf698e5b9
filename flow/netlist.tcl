read_db $::env(FLOW_DIR)/route/pta_final.odb

# physical cells
# Fill, decap and tap cells have no signal pin and are left out. Antenna
# diodes stay, because the extracted parasitics connect their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
set left_out 0
set written 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  } else {
    incr written
  }
}
puts "cells written: $written"
puts "physical cells left out: $left_out ([lsort $physical])"

file mkdir $::env(FLOW_DIR)/views
write_verilog -remove_cells $physical $::env(FLOW_DIR)/views/pta.v
