# LEAF BUFFER SIZES
# The tree builder balances its branches by whole buffers only, so its leaves
# land up to 40 ps either side of the mean arrival. Each buffer that drives
# registers is stepped one size per round toward the mean of its clock's
# registers at the slow corner, down when its registers are early and up when
# they are late. A size changes the load on the parent and so moves the
# sibling leaves too, which is why the steps are repeated over six rounds.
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
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} {
      lappend pins [get_pins [$sink getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $pins] > 0} {
    set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    dict set leaves [$inst getName] [list $clock $pins]
  }
}

# SIZING ROUNDS
for {set round 1} {$round <= $leaf_rounds} {incr round} {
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
    replace_cell [get_cells $name] [lindex $leaf_sizes $index]
    incr resized
  }
  puts [format "Leaf sizing round %d: %d of %d leaves resized." $round $resized [dict size $leaves]]
  if {$resized == 0} {
    break
  }
}
