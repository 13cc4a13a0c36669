# SCAN CHAIN ORDER BY CLOCK LEAF
# The chains are stitched before the tree exists, and a shift hop between two
# leaves can miss hold at FF by more than the clock-to-QN delay. Lengths,
# ports and domains stay as stitched.
set block [ord::get_db_block]
set core_chains 7
set ring_chain 7

proc ::reorder_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# The flip-flop or input port that drives a net, through any buffers.
proc ::reorder_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![::reorder_is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc ::reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::reorder_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Chains as they stand, traced back from every SI pin.
proc ::reorder_trace {block chain_count} {
  set successor [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr flop_count
    set source [::reorder_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
      utl::error FLW 921 "[$inst getName] has no flip-flop or scan_in port behind its SI pin."
    }
    if {[dict exists $successor $source]} {
      utl::error FLW 922 "[$inst getName] and [[dict get $successor $source] getName] share one scan source."
    }
    dict set successor $source $inst
  }
  set chains [dict create]
  set traced 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set node [$block findBTerm "scan_in\[$chain\]"]
    set insts {}
    while {[dict exists $successor $node]} {
      set node [dict get $successor $node]
      lappend insts $node
    }
    set last [::reorder_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[llength $insts] == 0 || $last ne [lindex $insts end]} {
      utl::error FLW 923 "Scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]."
    }
    dict set chains $chain $insts
    incr traced [llength $insts]
  }
  if {$traced != $flop_count} {
    utl::error FLW 924 "The chains hold $traced of $flop_count scan flip-flops."
  }
  return $chains
}

proc ::reorder_crossings {insts} {
  set count 0
  for {set index 1} {$index < [llength $insts]} {incr index} {
    if {[::reorder_leaf [lindex $insts $index]] ne [::reorder_leaf [lindex $insts [expr {$index - 1}]]]} {
      incr count
    }
  }
  return $count
}

# Flip-flops grouped by leaf, with the centre of each group.
proc ::reorder_groups {insts} {
  set members [dict create]
  foreach inst $insts {
    dict lappend members [::reorder_leaf $inst] $inst
  }
  set groups {}
  dict for {leaf group} $members {
    set x 0
    set y 0
    foreach inst $group {
      lassign [::reorder_center $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend groups [list $group [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  return $groups
}

# Nearest neighbour first, from the point where the chain arrives.
proc ::reorder_walk {insts x y} {
  set order {}
  while {[llength $insts] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $insts]} {incr index} {
      lassign [::reorder_center [lindex $insts $index]] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    lassign [::reorder_center $inst] x y
  }
  return $order
}

# North through the western groups, south through the eastern ones, so the
# chain starts and ends near its pins on the south edge.
proc ::reorder_chain {insts x y} {
  set groups [lsort -integer -index 1 [::reorder_groups $insts]]
  set half [expr {([llength $groups] + 1) / 2}]
  set north [lsort -integer -index 2 [lrange $groups 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $groups $half end]]
  set order {}
  foreach group [concat $north $south] {
    set walk [::reorder_walk [lindex $group 0] $x $y]
    lappend order {*}$walk
    lassign [::reorder_center [lindex $walk end]] x y
  }

  # The chain must not end on a synchronizer's first stage, whose input is
  # asynchronous.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    return $order
  }
  set tail [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $tail]]
}

proc ::reorder_pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS AS STITCHED
set chains [::reorder_trace $block [expr {$ring_chain + 1}]]
set crossings_before [dict create]
dict for {chain insts} $chains {
  dict set crossings_before $chain [::reorder_crossings $insts]
}

# NEW ORDER
# The clk flip-flops are cut into columns of the stitched lengths, taking
# whole leaves from west to east, so only a leaf on a column edge is split.
set columns {}
set core_insts {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend columns [list $chain [lindex [::reorder_pin_center [$block findBTerm "scan_in\[$chain\]"]] 0]]
  lappend core_insts {*}[dict get $chains $chain]
}
set columns [lsort -integer -index 1 $columns]
set groups [lsort -integer -index 1 [::reorder_groups $core_insts]]
set core_insts [concat {*}[lmap group $groups {lindex $group 0}]]
set order [dict create]
set first 0
foreach entry $columns {
  set chain [lindex $entry 0]
  set last [expr {$first + [llength [dict get $chains $chain]] - 1}]
  dict set order $chain [lrange $core_insts $first $last]
  set first [expr {$last + 1}]
}
dict set order $ring_chain [dict get $chains $ring_chain]

dict for {chain insts} $order {
  set start [::reorder_pin_center [$block findBTerm "scan_in\[$chain\]"]]
  dict set order $chain [::reorder_chain $insts {*}$start]
}

# RESTITCHING
# The first flip-flop takes the net after the scan_in port buffer, and the
# scan_out port buffer takes the last QN.
set old_nets {}
dict for {chain insts} $order {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [::reorder_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach inst $insts {
    set input [$inst findITerm SI]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [::reorder_is_buffer $driver] && [llength [$port_net getITerms]] == 1} {
    set input [$driver findITerm A]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}

# LOOSE BUFFERS
# Buffers on the old shift paths that now drive nothing go, back to their
# source.
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![::reorder_is_buffer $driver]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# CHECK
set chains [::reorder_trace $block [expr {$ring_chain + 1}]]
dict for {chain insts} $chains {
  if {$insts ne [dict get $order $chain]} {
    utl::error FLW 925 "Scan chain $chain does not follow the new order."
  }
  utl::info FLW 926 "Scan chain $chain: [llength $insts] flip-flops, [::reorder_crossings $insts] hops across clock leaves (stitched: [dict get $crossings_before $chain]), last [[lindex $insts end] getName]."
}
