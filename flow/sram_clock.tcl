# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own at its clock pin, driven from the
# net that feeds the nearest register leaf buffer of its root clock. It is a
# sibling of that leaf, so the SRAM is clocked with the registers around it.
# The search walks from the root through buffers and inverters only, so
# leaves behind a clock gate are left out.
proc txd_leaf_drivers {root} {
  set drivers {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        set has_register 1
      }
    }
    set driver [$net getFirstOutput]
    if {$has_register && $net ne $root && $driver ne "NULL"} {
      lappend drivers [$driver getInst]
    }
  }
  return $drivers
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::txd_sram_clock_pins {
  lassign $entry inst_name root_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach driver [txd_leaf_drivers [$block findNet $root_name]] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name for the clock pin of $inst_name"
  }
  set feed [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
  set net [odb::dbNet_create $block "sram_clknet_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
  puts "Clock pin of $inst_name on its own buffer beside [$best getName],\
    whose feed [$feed getName] it shares, [format %.1f [expr {double($best_distance) / $units}]] um away."
}
