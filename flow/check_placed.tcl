# Run through the flow's make with CHECK_ODB set, so that the library lists
# and TXD_SDC come from flow/config.mk.
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# Every object query in the SDC must find something.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command ::check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::check_COMMAND {*}$args]
    if {[llength $found] == 0} {
      fail "SDC: COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(TXD_SDC)} message]} {
  fail "SDC: $message"
}
foreach command $queries {
  rename $command {}
  rename ::check_$command $command
}

# TIMING SETUP
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[regexp {There (is|are) (\d+) (unconstrained endpoint|unclocked register|combinational loop|generated clock)} \
         $line -> verb count item]} {
    fail "timing: $count $item"
  }
}
puts [join [lrange [split $report "\n"] 0 20] "\n"]

# MACROS
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name: placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name: outside the core"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    fail "macro $name: off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name: orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros checked"

# SUPPLY PINS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins unconnected"
}

# GRID
# Cells are not legalized yet, so the grid is checked for its own shapes and
# the macros, and the cells' supply pins by their nets above. M8 and M9 get the
# resistances that the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    fail "grid $net: not connected"
  }
}

if {$failures > 0} {
  puts "PLACED CHECK FAILED: $failures items"
  exit 1
}
puts "PLACED CHECK PASSED"
