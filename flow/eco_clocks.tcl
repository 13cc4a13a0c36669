# CLOCK LEAVES ON ROUTED PARASITICS
# Sourced by flow/eco.tcl once global routing is incremental, so that the
# leaf nets changed here are rerouted with the rest of the ECO.
#
# The tree stage places port registers from placement estimates of the clock
# wires. Run I's routed database showed two misses that those estimates hid:
# u_seq.d00_data[88] arrived 54.0 ps before the mean (sign-off allows
# 45.45 ps, 5% of the period), on a block gate leaf that was within the tree
# stage's window at placement; and a response gate leaf drove 58 sinks, where
# its gate copy had 32, because the tree stage moved port registers onto it
# without a load limit, so 85 clock pins were over the 60 ps slew limit at
# TT (106.5 ps). Both are read again here from the routed parasitics:
#
# 1. A leaf whose slowest sink slew at SS is over eco_clock_slew_ss sheds
#    registers, furthest from its driver first, to leaves of the same gate
#    branch within reach that arrive within eco_clock_match of it at both
#    corners and have room, until it is back to eco_clock_leaf_sinks. One
#    that sheds nothing or not enough gets its driver one size up.
# 2. A port register further than eco_clock_port_window from the mean at SS
#    or FF moves to a leaf of its branch within reach that arrives within
#    eco_clock_port_target of the mean at both corners and has room. An
#    early one with no such leaf gets a clock buffer of its own.
# 3. A register that starts a path under eco_skew_margin at SS, with setup
#    slack to spare at its own inputs, is clocked from the net above its
#    leaf (eco_clock_early_launch, at the end).
#
# A moved register has no wire on its new leaf until the ECO's routing, so
# the figures between this step and the final extraction are estimates.

# Mean arrivals as sign-off counts them. The ECO reads the SDC that the flow
# wrote, which does not source this file.
source /opt/signoff/sdc.tcl

# BUFx12f's output transition at SS is 1.46 times its transition at TT over
# the loads of a leaf (Liberty tables at 46 fF and above), so 80 ps at SS is
# about 55 ps at TT, 5 ps inside sign-off's 60 ps.
set ::eco_clock_slew_ss 80.0
# Gate copies hold 32 registers, and the tree builder's own leaves hold up
# to the same; a few more are allowed on a leaf that takes a moved register.
set ::eco_clock_leaf_sinks 36
# A leaf takes a register only if its own slew at SS is at most
# eco_clock_slew_take, and at most eco_clock_leaf_adds registers in all,
# since a moved register can lie up to eco_clock_reach from the leaf. Only
# leaves driven by the tree's buffer sizes take any: a port clock buffer
# (BUFx2, one register) took 21 registers and 97 ps of slew at SS on a trial
# on run I's tree with placement parasitics before this rule.
set ::eco_clock_slew_take 60.0
set ::eco_clock_leaf_adds 4
# Over a long leaf wire the slew at the far registers is set by the wire,
# whose resistance does not change with the corner, so the ratio of 1.46
# above does not hold there: run M's leaf of the block gate's seventh copy,
# a BUFx12f 38 um from its 30 registers, was 66.1 ps at SS and 62.2 ps at
# TT. A leaf over eco_clock_slew_far at SS whose driver is further than
# eco_clock_far from the centre of its registers has the driver moved to
# that centre.
set ::eco_clock_slew_far 60.0
set ::eco_clock_far 15.0         ;# um
set ::eco_clock_match 8.0        ;# ps, leaf to leaf at both corners, for a load move
set ::eco_clock_port_window 30.0 ;# ps from the mean that a port register may stay
set ::eco_clock_port_target 12.0 ;# ps from the mean for the leaf that it moves to
set ::eco_clock_reach 40.0       ;# um from a register to the leaf buffer it moves to
# An early port register with no leaf near the mean gets BUFx2s of its own
# on its clock pin, each about 20 ps at SS (the tree stage's figure): as
# many as its offset rounds to, one or two. Only a register at least
# eco_clock_port_window early gets them, so that it cannot end late.
set ::eco_clock_buffer BUFx2_ASAP7_75t_L
set ::eco_clock_buffer_delay 20.0
# Leaf driver sizes, as the tree stage steps them (flow/clock_leaves.tcl).
set ::eco_clock_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Pins are named as the database names them, which get_pins reads back.
proc eco_clock_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_clock_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The gate above a clock net, with its copy number removed, or root.
proc eco_clock_branch {net} {
  set key [$net getName]
  if {[info exists ::eco_clock_branches($key)]} {
    return $::eco_clock_branches($key)
  }
  set branch root
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {_clone[0-9]+$} [[$driver getInst] getName] {} branch
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set branch [eco_clock_branch [[[$driver getInst] findITerm A] getNet]]
    }
  }
  set ::eco_clock_branches($key) $branch
  return $branch
}

# Register clock latencies at both corners in ps, by database pin name, and
# the mean of each corner, as sign-off's clock check counts them.
proc eco_clock_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latencies [dict create]
  dict for {pin corners} $pins {
    set times {}
    foreach corner {slow fast} {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    dict set latencies [eco_clock_name $pin] $times
  }
  set mean {}
  foreach corner {slow fast} {
    lappend mean [sta::time_sta_ui [dict get $means $corner]]
  }
  return [list $mean $latencies]
}

# Leaf nets: buffers that drive register clock pins. For each, its branch,
# driver location, the mean latency of its registers at both corners, its
# sink count and the worst slew at its sinks.
proc eco_clock_leaves {latencies} {
  set leaves [dict create]
  set sums [dict create]
  dict for {name times} $latencies {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set key [$net getName]
    if {![dict exists $sums $key]} {
      dict set sums $key [list 0.0 0.0 0]
    }
    lassign [dict get $sums $key] slow fast count
    dict set sums $key [list [expr {$slow + [lindex $times 0]}] [expr {$fast + [lindex $times 1]}] [incr count]]
  }
  dict for {key sum} $sums {
    set net [[ord::get_db_block] findNet $key]
    lassign $sum slow fast count
    set sinks 0
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [eco_clock_location $driver] x y
    set tree [expr {[lsearch -exact $::eco_clock_sizes [[$driver getMaster] getName]] >= 0}]
    dict set leaves $key [dict create net $net branch [eco_clock_branch $net] tree $tree \
      slow [expr {$slow / $count}] fast [expr {$fast / $count}] sinks $sinks slew $slew x $x y $y added 0]
  }
  return $leaves
}

# The leaf of the register's branch within reach that the score accepts and
# ranks best, or an empty string. The score gets the leaf and the distance in
# um and gives a number, lower better, or an empty string to refuse.
proc eco_clock_pick {leaves name score} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set own [[$iterm getNet] getName]
  lassign [eco_clock_location [$iterm getInst]] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set branch [eco_clock_branch [$iterm getNet]]
  set best ""
  set best_score 0
  dict for {key leaf} $leaves {
    if {$key eq $own || [dict get $leaf branch] ne $branch || ![dict get $leaf tree]
        || [dict get $leaf sinks] >= $::eco_clock_leaf_sinks || [dict get $leaf added] >= $::eco_clock_leaf_adds
        || [dict get $leaf slew] > $::eco_clock_slew_take} {
      continue
    }
    set distance [expr {double(abs([dict get $leaf x] - $x) + abs([dict get $leaf y] - $y)) / $units}]
    if {$distance > $::eco_clock_reach} {
      continue
    }
    set value [{*}$score $leaf $distance]
    if {$value ne "" && ($best eq "" || $value < $best_score)} {
      set best $key
      set best_score $value
    }
  }
  return $best
}

# A move is planned first and made later (eco_clock_apply), so that every
# choice reads the latencies of the routed database.
proc eco_clock_move {leaves_var name key} {
  upvar $leaves_var leaves
  set old [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]
  dict set leaves $key sinks [expr {[dict get $leaves $key sinks] + 1}]
  dict set leaves $key added [expr {[dict get $leaves $key added] + 1}]
  if {[dict exists $leaves $old]} {
    dict set leaves $old sinks [expr {[dict get $leaves $old sinks] - 1}]
  }
  dict set ::eco_clock_moved $name [dict get $leaves $key net]
}

# Buffers first, then the moves: the resizer's insert_buffer is given a
# database that no direct edit has changed since its parasitics were read.
proc eco_clock_apply {resized delayed} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  dict for {name master} $resized {
    if {![replace_cell $name $master]} {
      error "ECO clocks: $name could not be made $master"
    }
  }
  dict for {name count} $delayed {
    lassign [eco_clock_location [[sta::sta_to_db_pin [get_pins $name]] getInst]] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::eco_clock_buffer -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_clock_buffer_ -net_name eco_clock_net_
    }
  }
  dict for {name net} $::eco_clock_moved {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    $iterm disconnect
    $iterm connect $net
  }
}

proc eco_clock_score_load {source leaf distance} {
  set error [expr {max(abs([dict get $leaf slow] - [lindex $source 0]), abs([dict get $leaf fast] - [lindex $source 1]))}]
  if {$error > $::eco_clock_match} {
    return ""
  }
  return [expr {$error + 0.2 * $distance}]
}

proc eco_clock_score_port {mean leaf distance} {
  set error [expr {max(abs([dict get $leaf slow] - [lindex $mean 0]), abs([dict get $leaf fast] - [lindex $mean 1]))}]
  if {$error > $::eco_clock_port_target} {
    return ""
  }
  return [expr {$error + 0.2 * $distance}]
}

# The registers that sign-off holds to the mean: capture pins of paths from
# data inputs, and the start points of paths to outputs.
proc eco_clock_port_registers {} {
  set registers [dict create]
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    if {[$end is_path_delay] || ![$end is_check]} {
      continue
    }
    dict set registers [eco_clock_name [[$end target_clk_path] pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set registers [eco_clock_name $pin] 1
    }
  }
  return [dict keys $registers]
}

proc eco_clock_report {label mean latencies ports leaves} {
  set early 0.0
  set late 0.0
  set count 0
  foreach name $ports {
    if {![dict exists $latencies $name]} {
      continue
    }
    incr count
    foreach time [dict get $latencies $name] m $mean {
      set early [expr {min($early, $time - $m)}]
      set late [expr {max($late, $time - $m)}]
    }
  }
  set over 0
  set slew 0.0
  dict for {key leaf} $leaves {
    set slew [expr {max($slew, [dict get $leaf slew])}]
    if {[dict get $leaf slew] > $::eco_clock_slew_ss} {
      incr over
    }
  }
  puts [format "ECO clocks %s: mean %.1f ps (SS) %.1f ps (FF); port registers %d from %+.1f to %+.1f ps;\
    worst leaf slew at SS %.1f ps, %d leaves over %.0f ps" \
    $label {*}$mean $count $early $late $slew $over $::eco_clock_slew_ss]
}

proc eco_clocks {clock} {
  array unset ::eco_clock_branches
  set ::eco_clock_moved [dict create]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [eco_clock_latencies $clock] mean latencies
  set leaves [eco_clock_leaves $latencies]
  set ports [eco_clock_port_registers]
  eco_clock_report routed $mean $latencies $ports $leaves
  set port_set [dict create]
  foreach name $ports {
    dict set port_set $name 1
  }

  # LOADS
  set shed 0
  set stuck {}
  set resized [dict create]
  dict for {key leaf} $leaves {
    if {[dict get $leaf slew] <= $::eco_clock_slew_ss} {
      continue
    }
    set registers {}
    foreach iterm [[dict get $leaf net] getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ![dict exists $latencies $name]} {
        continue
      }
      lassign [eco_clock_location [$iterm getInst]] x y
      lappend registers [list $name [expr {abs($x - [dict get $leaf x]) + abs($y - [dict get $leaf y])}]]
    }
    set source [list [dict get $leaf slow] [dict get $leaf fast]]
    foreach entry [lsort -real -decreasing -index 1 $registers] {
      if {[dict get $leaves $key sinks] <= $::eco_clock_leaf_sinks} {
        break
      }
      set name [lindex $entry 0]
      set score [list eco_clock_score_load $source]
      if {[dict exists $port_set $name]} {
        set score [list eco_clock_score_port $mean]
      }
      set target [eco_clock_pick $leaves $name $score]
      if {$target ne ""} {
        eco_clock_move leaves $name $target
        incr shed
      }
    }
    # A leaf that sheds nothing, or not enough, gets its driver one size up.
    if {[dict get $leaves $key sinks] > $::eco_clock_leaf_sinks || [dict get $leaves $key sinks] == [dict get $leaf sinks]} {
      set driver [[[dict get $leaf net] getFirstOutput] getInst]
      set size [lsearch -exact $::eco_clock_sizes [[$driver getMaster] getName]]
      if {$size >= 0 && $size + 1 < [llength $::eco_clock_sizes]} {
        dict set resized [$driver getName] [lindex $::eco_clock_sizes [expr {$size + 1}]]
      } else {
        lappend stuck "$key ([dict get $leaves $key sinks] sinks, [format %.1f [dict get $leaf slew]] ps)"
      }
    }
  }

  # LONG LEAVES
  set ::eco_clock_relocated [dict create]
  dict for {key leaf} $leaves {
    set driver [[dict get $leaf net] getFirstOutput]
    # Overloaded leaves were handled above, and one that took a register
    # would take the new register's wire with it.
    if {![dict get $leaf tree] || [dict get $leaf slew] <= $::eco_clock_slew_far
        || [dict get $leaf slew] > $::eco_clock_slew_ss || [dict get $leaf added] > 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[dict get $leaf net] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [eco_clock_location [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set distance [expr {(abs($centre_x - [dict get $leaf x]) + abs($centre_y - [dict get $leaf y])) / double($units)}]
    if {$distance > $::eco_clock_far} {
      dict set ::eco_clock_relocated [[$driver getInst] getName] [list $centre_x $centre_y $distance]
    }
  }

  # PORT REGISTERS
  set moved 0
  set delayed [dict create]
  set stranded {}
  foreach name $ports {
    if {![dict exists $latencies $name] || [dict exists $::eco_clock_moved $name]} {
      continue
    }
    set off 0.0
    foreach time [dict get $latencies $name] m $mean {
      set off [expr {max($off, abs($time - $m))}]
    }
    if {$off <= $::eco_clock_port_window} {
      continue
    }
    set target [eco_clock_pick $leaves $name [list eco_clock_score_port $mean]]
    set offset [expr {[lindex [dict get $latencies $name] 0] - [lindex $mean 0]}]
    if {$target ne ""} {
      eco_clock_move leaves $name $target
      incr moved
    } elseif {$offset <= -$::eco_clock_port_window} {
      dict set delayed $name [expr {min(2, max(1, round(-$offset / $::eco_clock_buffer_delay)))}]
    } else {
      lappend stranded "$name ([format %+.1f $offset] ps at SS)"
    }
  }
  eco_clock_apply $resized $delayed
  dict for {name place} $::eco_clock_relocated {
    lassign $place centre_x centre_y distance
    set inst [$block findInst $name]
    set box [$inst getBBox]
    $inst setLocation [expr {round($centre_x - ([$box xMax] - [$box xMin]) / 2.0)}] \
      [expr {round($centre_y - ([$box yMax] - [$box yMin]) / 2.0)}]
    puts [format "ECO clocks: leaf driver %s moved %.1f um to the centre of its registers" $name $distance]
  }
  puts "ECO clocks: $shed registers moved off overloaded leaves, [dict size $resized] leaf drivers one size up,\
    $moved port registers moved toward the mean, [dict size $delayed] early port registers given clock buffers"
  dict for {name master} $resized {
    puts "ECO clocks: leaf driver $name to $master"
  }
  dict for {name count} $delayed {
    puts "ECO clocks: $count clock buffers for $name"
  }
  foreach entry $stuck {
    puts "ECO clocks: leaf still over its load after the moves: $entry"
  }
  foreach entry $stranded {
    puts "ECO clocks: no leaf within reach near the mean for $entry"
  }
  return [expr {$shed + [dict size $resized] + $moved + [dict size $delayed]}]
}

# EARLY LAUNCH
# On run T's routed database the worst setup paths at SS started at a few
# registers with long fan-out cones and much slack at their own inputs:
# u_part.d07_fields[526] and [529] (101 of the 148 endpoints under 0 ps
# after the Vt swap, all to u_unquant.d08_data; the worst path had 38 SLVT
# cells and no LVT one left), u_req.u_queue.head[0] and u_unquant.step[0]
# and [1]. Their clocks arrived 390 to 402 ps at SS, against 330 to 354 ps
# at the d08 captures, and their D inputs had 172 to 285 ps of setup slack.
# Such a register is clocked one level higher up: its clock pin moves from
# its leaf net to the net at the input of the leaf's driver, which arrives
# one buffer delay (about 30 ps at SS) earlier. Only a register that starts
# a path under eco_skew_margin at SS qualifies, whose data inputs keep
# eco_skew_input_floor of setup slack after the move, that no other step of
# this file moved, and that is not a port register (sign-off holds those
# near the mean). At most eco_skew_net_adds registers join one net, and at
# most eco_skew_limit move in all. The hold repair that follows mends the
# paths from them that now arrive early.
#
# The net above a leaf is a trunk net, whose slew at its far sinks can be
# large, and it grows when registers join it. Run U's ECO moved registers
# with no slew rule: a register took the slew of its leaf driver's input
# plus 0 to 6 ps, six registers ended over 57 ps at TT, and four over
# sign-off's 60 ps (up to 145.9 ps, u_fill.g_convert[0].d11_kind_rep[1] on
# clknet_5_25_0, whose leaf drivers saw 118 to 122 ps at SS before the ECO).
# With six registers joined and the net routed anew, clknet_5_10_0's leaf
# driver inputs went from 61 to 66 ps at SS to 68 to 81 ps, and
# clknet_5_0_0's from 54 to 59 ps to 59 to 70 ps, whose registers then read
# at most 54.2 ps at TT; no net took more than six. Slews there are 1.25 to 1.36 times as large at SS
# as at TT. A register therefore moves only if its leaf driver's input sees
# at most eco_skew_slew at SS and lies within eco_clock_reach of it.
set ::eco_skew_slew 55.0          ;# ps at SS
set ::eco_skew_margin 10.0        ;# ps
set ::eco_skew_input_floor 40.0   ;# ps
set ::eco_skew_net_adds 6
set ::eco_skew_limit 64

proc eco_clock_early_launch {clock} {
  set block [ord::get_db_block]
  set ports [dict create]
  foreach name [eco_clock_port_registers] {
    dict set ports $name 1
  }
  # Launch registers of the paths under the margin, with their worst slack.
  # Path ends are read to names first, since a later query makes them stale.
  set launch [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::eco_skew_margin] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $start] getInst]
    set slack [get_property $end slack]
    set name [$inst getName]
    if {![dict exists $launch $name] || $slack < [dict get $launch $name]} {
      dict set launch $name $slack
    }
  }
  set moves {}
  set skipped [dict create]
  set adds [dict create]
  set ordered {}
  dict for {name slack} $launch {
    lappend ordered [list $name $slack]
  }
  foreach entry [lsort -real -index 1 $ordered] {
    lassign $entry name slack
    if {[llength $moves] >= $::eco_skew_limit} {
      dict incr skipped "limit"
      continue
    }
    set inst [$block findInst $name]
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
      dict incr skipped "no clock pin"
      continue
    }
    set clk_name "$name/CLK"
    if {[dict exists $ports $clk_name] || [dict exists $::eco_clock_moved $clk_name]} {
      dict incr skipped "port or moved register"
      continue
    }
    set leaf [$clk getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict incr skipped "leaf not driven by a buffer"
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL"} {
      dict incr skipped "leaf driver without input net"
      continue
    }
    if {[dict exists $adds [$upper getName]] && [dict get $adds [$upper getName]] >= $::eco_skew_net_adds} {
      dict incr skipped "net full"
      continue
    }
    set clk_pin [get_pins $clk_name]
    set driver_pin [get_pins [[$driver getInst] getName]/A]
    # The register takes the upper net's slew where the leaf driver meets it.
    if {[get_property $driver_pin slew_max] > $::eco_skew_slew} {
      dict incr skipped "slew of the net above"
      continue
    }
    lassign [eco_clock_location $inst] x y
    lassign [eco_clock_location [$driver getInst]] driver_x driver_y
    if {double(abs($x - $driver_x) + abs($y - $driver_y)) / [$block getDbUnitsPerMicron] > $::eco_clock_reach} {
      dict incr skipped "far from its leaf driver"
      continue
    }
    set gain [expr {[get_property $clk_pin arrival_max_rise] - [get_property $driver_pin arrival_max_rise]}]
    set inputs 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        continue
      }
      set input_slack [get_property $pin slack_max]
      if {$input_slack ne "" && $input_slack ne "INF" && $input_slack < $inputs} {
        set inputs $input_slack
      }
    }
    if {$inputs - $gain < $::eco_skew_input_floor} {
      dict incr skipped "input slack"
      continue
    }
    lappend moves [list $name $clk $upper $slack $gain $inputs]
    dict incr adds [$upper getName]
  }
  foreach move $moves {
    lassign $move name clk upper slack gain inputs
    $clk disconnect
    $clk connect $upper
    puts [format "ECO clocks early launch: %s to %s, %.1f ps earlier at SS, its paths from %+.1f ps, its inputs %+.1f ps" \
      $name [$upper getName] $gain $slack $inputs]
  }
  set reasons {}
  dict for {reason count} $skipped {
    lappend reasons "$count $reason"
  }
  puts "ECO clocks early launch: [llength $moves] of [dict size $launch] launch registers under\
    [format %.0f $::eco_skew_margin] ps clocked one level up[expr {[llength $reasons] ? " (not moved: [join $reasons {, }])" : ""}]"
  return [llength $moves]
}
