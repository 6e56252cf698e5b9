source flow/libraries.tcl

# detailed placement
read_db $flow_dir/5_2_scan.odb
read_constraints constraints/pta_func.sdc
set_dont_use $dont_use
set_flow_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# buffers of the timing-driven placement
# Buffers that the placer's own repair adds join no engine region, so the
# placer keeps them outside every region, up to 1 mm from the logic that they
# join (run 45: a two-pin buffer on engine 1's walk at x = 2,726 um between
# cells at 2,073 and 2,133 um). Each goes to the middle of its pins before
# the rows are legalized. On run 45 that took setup after the placement
# repair from -8.509 to -3.434 ns.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^place[0-9]+$} [$inst getName]]} {
    continue
  }
  set x 0
  set y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [[$other getInst] getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr pins
    }
  }
  if {$pins} {
    $inst setLocation [expr {$x / $pins}] [expr {$y / $pins}]
    incr moved
  }
}
puts "placement buffers moved to their pins: $moved"

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# check_power_grid follows the grid's own shapes and passes a macro whose pins
# no strap reaches, so every supply pin of every macro must also carry a via
# of its net on its own layer.
set block [ord::get_db_block]
set via_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      dict lappend via_boxes "$net [[$via getBottomLayer] getName]" \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set unreached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unreached $name
      continue
    }
    set reached 0
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      set key "[$net getName] [$layer getName]"
      if {![dict exists $via_boxes $key]} {
        continue
      }
      foreach box [dict get $via_boxes $key] {
        lassign $box x0 y0 x1 y1
        if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      lappend unreached $name
    }
  }
}
if {[llength $unreached]} {
  error "no grid via on macro supply pins: $unreached"
}

# constraints cover every endpoint
# rst_n is the only input without an input delay, because it is bounded by a
# maximum delay as an asynchronous input.
sta::redirect_string_begin
check_setup -verbose
set problems [sta::redirect_string_end]
puts -nonewline $problems
set allowed {^Warning: There (is|are) 1 input ports? missing set_input_delay\.$|^\s*rst_n$|^\s*$}
foreach line [split $problems "\n"] {
  if {![regexp $allowed $line]} {
    error "check_setup is not clean: $line"
  }
}

write_db $flow_dir/5_place.odb
write_def $flow_dir/5_place.def
