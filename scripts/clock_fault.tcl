read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# the register behind ing_tvalid loses its clock
set net [[$block findBTerm ing_tvalid] getNet]
set register NULL
while {$register eq "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
    }
  }
  if {$register eq "NULL" && $next eq "NULL"} {
    error "no register found behind ing_tvalid"
  }
  set net $next
}
[$register findITerm CLK] disconnect
puts "[$register getName]: clock pin disconnected"
write_db $::env(CLOCK_FAULT_ODB)
