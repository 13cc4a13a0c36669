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
