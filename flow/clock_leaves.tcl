# CLOCK GATE AND LEAF BALANCE
# The builder balances the gate copies against the ungated registers by whole
# buffers, so a copy's clock pin lands anywhere from six to ten buffers below
# the root, and its registers follow it by up to 40 ps either way. Inside a
# copy the registers sit within a few picoseconds of each other. The copies
# and the ungated leaf buffers are therefore brought to a common arrival near
# the late end of the tree, by buffers in series at their clock input. An
# early copy is not moved to a later net of the tree instead, because the
# added wire loads that shared net and the ungated registers below it move
# as well. Stepping the size of each chain's last buffer afterwards gained
# nothing on run G's placement (29.7 ps of skew without it, 30.2 ps with it,
# before the port step) and is left out.
set balance_clock clk
set balance_share 0.97           ;# of the registers that the target arrival lies after
set balance_band 10.0            ;# ps at SS, about a third of one buffer's delay
set balance_rounds 4
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 28.0            ;# ps at SS, one such buffer at a light load

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $balance_buffer]

# Late arrival at SS. The early arrival is left out, because with both
# corners loaded it comes from the fast one.
proc balance_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc balance_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Register clock pins below a net, through buffers only.
proc balance_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[balance_is_register $inst]} {
        lappend pins [balance_pin_name $iterm]
      } elseif {[balance_is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

proc balance_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [balance_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# GATES AND LEAVES
# Every gate on the ungated tree, and every buffer there that drives
# registers and no other tree cell, with the registers below it.
set units {}
set registers {}
set pending [list [[$block findBTerm $balance_clock] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pins [balance_registers [[$inst findITerm GCLK] getNet]]
      if {[llength $pins] > 0} {
        lappend units [list [$inst findITerm CLK] $pins]
      }
      set drives_tree 1
    } elseif {[balance_is_register $inst]} {
      lappend registers [balance_pin_name $iterm]
    } elseif {[balance_is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pending [[$inst findITerm Y] getNet]
      set drives_tree 1
    }
  }
  set driver [$net getFirstOutput]
  if {!$drives_tree && $driver ne "NULL" && [balance_is_buffer [$driver getInst]]} {
    set pins [balance_registers $net]
    if {[llength $pins] > 0} {
      lappend units [list [[$driver getInst] findITerm A] $pins]
    }
  }
}
foreach unit $units {
  lappend registers {*}[lindex $unit 1]
}

# TARGET
set arrivals [lsort -real [lmap pin $registers {balance_arrival $pin}]]
set target [lindex $arrivals [expr {int($balance_share * ([llength $arrivals] - 1))}]]
puts [format "Clock balance target %.1f ps at SS (late), %d gates and leaves, registers from %.1f to %.1f ps." \
  $target [llength $units] [lindex $arrivals 0] [lindex $arrivals end]]

# Offsets of all units are read before a round edits any of them. An edit
# leaves the nets that it touches without a wire estimate, and units read
# after it in the same round looked up to 12 ps early.
proc balance_offsets {units target} {
  set offsets {}
  foreach unit $units {
    lappend offsets [expr {[balance_mean [lindex $unit 1]] - $target}]
  }
  return $offsets
}

# DELAY ROUNDS
# Each round adds buffers to the early units, as many as the last measured
# delay per buffer says, and takes one off a unit that overshot.
set index 0
array unset balance_chain
array unset balance_step_of
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set added 0
  set removed 0
  set early 0.0
  set late 0.0
  set offsets [balance_offsets $units $target]
  foreach key [array names balance_chain] {
    set chain $balance_chain($key)
    if {[llength $chain] > 0 && ![info exists balance_step_of($key)]} {
      set delay [expr {[balance_arrival $key] - [balance_arrival [lindex $chain 0]/A]}]
      set balance_step_of($key) [expr {max(8.0, $delay / [llength $chain])}]
    }
  }
  foreach unit $units offset $offsets {
    lassign $unit iterm pins
    set key [balance_pin_name $iterm]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
    set chain [expr {[info exists balance_chain($key)] ? $balance_chain($key) : {}}]
    set step [expr {[info exists balance_step_of($key)] ? $balance_step_of($key) : $balance_step}]
    set count [expr {int(round(-$offset / $step))}]
    if {$offset < -$balance_band && $count > 0} {
      for {set i 0} {$i < $count} {incr i} {
        set net [$iterm getNet]
        set name clock_balance_buffer_$index
        set buffer [odb::dbInst_create $block $balance_master $name]
        set output [odb::dbNet_create $block clock_balance_net_$index]
        incr index
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm disconnect
        $iterm connect $output
        set box [[$iterm getInst] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend chain $name
        incr added
      }
    } elseif {$offset > $balance_band && [llength $chain] > 0 && $offset > [expr {$step / 2}]} {
      set buffer [$block findInst [lindex $chain end]]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $input
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      set chain [lrange $chain 0 end-1]
      incr removed
    }
    set balance_chain($key) $chain
  }
  estimate_parasitics -placement
  puts [format "Clock balance round %d: offsets %+.1f to %+.1f ps before it, %d buffers added, %d removed." \
    $round $early $late $added $removed]
  if {$added + $removed == 0} {
    break
  }
}
set delayed 0
set placed 0
foreach key [array names balance_chain] {
  if {[llength $balance_chain($key)] > 0} {
    incr delayed
    incr placed [llength $balance_chain($key)]
  }
}
puts "Clock balance: $placed buffers in front of $delayed gates and leaves."

# LEAF BUFFER SIZES
# The tree builder balances its branches by whole buffers only, so its leaves
# land up to 40 ps either side of the mean arrival. Each buffer that drives
# registers and no other tree cell is stepped one size per round toward the
# mean of its clock's registers at the slow corner, down when its registers
# are early and up when they are late. A size changes the load on the parent
# and so moves the sibling leaves too, which is why the steps are repeated,
# up to six rounds.
# A round that widens the spread of leaf arrivals is undone and ends the
# sizing, because a larger late leaf loads its parent and can make its
# siblings later still.
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set leaf_band 5.0
set leaf_rounds 6

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAVES AND THEIR REGISTERS
set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $leaf_sizes [[$inst getMaster] getName]] < 0} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins {}
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    set sink_master [[$sink getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} $sink_master]} {
      lappend pins [get_pins [$sink getName]/[[$iterm getMTerm] getName]]
    } elseif {[regexp {^(BUF|INV|ICG)} $sink_master]} {
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set feeds_tree 1
        }
      }
    }
  }

  # A buffer that also feeds other clock buffers or gates is no leaf, but the
  # builder's dummy loads, which drive nothing, do not count. On run E's tree
  # one such buffer had a single register of its own, was stepped down to
  # BUFx4 for it, and made the 40 registers below it the latest.
  if {!$feeds_tree && [llength $pins] > 0} {
    set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    dict set leaves [$inst getName] [list $clock $pins]
  }
}

# SIZING ROUNDS
set last_spread ""
set last_sizes {}
for {set round 1} {$round <= $leaf_rounds + 1} {incr round} {
  # A resized buffer's nets lose their wire estimate, and without it those
  # leaves look early, so the round after is sized on wrong arrivals.
  estimate_parasitics -placement
  set arrivals [dict create]
  set sums [dict create]
  set counts [dict create]
  dict for {name leaf} $leaves {
    lassign $leaf clock pins
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set arrivals $name [expr {$sum / [llength $pins]}]
    if {![dict exists $sums $clock]} {
      dict set sums $clock 0.0
      dict set counts $clock 0
    }
    dict set sums $clock [expr {[dict get $sums $clock] + $sum}]
    dict incr counts $clock [llength $pins]
  }

  # Spread of the clock with the widest one
  set earliest [dict create]
  set latest [dict create]
  dict for {name arrival} $arrivals {
    set clock [lindex [dict get $leaves $name] 0]
    if {![dict exists $earliest $clock]} {
      dict set earliest $clock $arrival
      dict set latest $clock $arrival
    }
    dict set earliest $clock [expr {min([dict get $earliest $clock], $arrival)}]
    dict set latest $clock [expr {max([dict get $latest $clock], $arrival)}]
  }
  set spread 0.0
  dict for {clock arrival} $latest {
    set spread [expr {max($spread, $arrival - [dict get $earliest $clock])}]
  }
  if {$last_spread ne "" && $spread >= $last_spread} {
    foreach {name master} $last_sizes {
      replace_cell [get_cells $name] $master
    }
    estimate_parasitics -placement
    puts [format "Leaf sizing round %d undone: leaf spread %.1f ps against %.1f ps before it." \
      [expr {$round - 1}] $spread $last_spread]
    break
  }
  if {$round > $leaf_rounds} {
    break
  }
  set last_spread $spread
  set last_sizes {}

  set resized 0
  dict for {name arrival} $arrivals {
    set clock [lindex [dict get $leaves $name] 0]
    set offset [expr {$arrival - [dict get $sums $clock] / [dict get $counts $clock]}]
    set step 0
    if {$offset < -$leaf_band} {
      set step -1
    } elseif {$offset > $leaf_band} {
      set step 1
    }
    set index [expr {[lsearch -exact $leaf_sizes [[[$block findInst $name] getMaster] getName]] + $step}]
    if {$step == 0 || $index < 0 || $index >= [llength $leaf_sizes]} {
      continue
    }
    lappend last_sizes $name [[[$block findInst $name] getMaster] getName]
    replace_cell [get_cells $name] [lindex $leaf_sizes $index]
    incr resized
  }
  puts [format "Leaf sizing round %d: %d of %d leaves resized, leaf spread %.1f ps before it." \
    $round $resized [dict size $leaves] $spread]
  if {$resized == 0} {
    break
  }
}
