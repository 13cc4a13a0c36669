# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 5% of the period
# (45.45 ps) of its clock's mean arrival, at every corner. The tree leaves
# some of them well outside that, so each one is moved to a nearby leaf net
# of its own branch that arrives near the mean. A register with no such leaf
# gets a clock buffer of its own, which can only make it later.
source /opt/signoff/sdc.tcl

# The flow sources this file inside a procedure, so whatever the procedures
# below share is global.
set port_clock clk
set port_window 15.0             ;# ps at SS, the clock tree's bound for every register
set port_useful 15.0             ;# ps, the latest that a useful skew move may reach
set port_limit 40.0              ;# ps, the furthest from the mean that a port register may end
set ::port_reach 40.0            ;# um from a register to the leaf buffer it moves to
set ::port_buffer BUFx2_ASAP7_75t_L
set port_buffer_delay 20.0       ;# ps at SS, about what that buffer adds

set block [ord::get_db_block]
set ::port_units [$block getDbUnitsPerMicron]
array unset ::port_branches
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pins are named as the database names them, which get_pins reads back.
proc port_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latency of every register clock pin at SS, midway between early and late,
# as the port delays will count it.
proc port_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set corner [expr {[dict exists $means slow] ? "slow" : [lindex [dict keys $means] 0]}]
  set latencies [dict create]
  dict for {pin corners} $pins {
    dict set latencies [port_name $pin] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [list [sta::time_sta_ui [dict get $means $corner]] $latencies]
}

# The gate above a clock net, with its copy number removed, or root.
proc port_branch {net} {
  set key [$net getName]
  if {[info exists ::port_branches($key)]} {
    return $::port_branches($key)
  }
  set branch root
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {_clone[0-9]+$} [[$driver getInst] getName] {} branch
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set branch [port_branch [[[$driver getInst] findITerm A] getNet]]
    }
  }
  set ::port_branches($key) $branch
  return $branch
}

proc port_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of one clock by branch: {net latency x y}.
proc port_leaves {latencies} {
  set sums [dict create]
  set counts [dict create]
  dict for {name latency} $latencies {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {![dict exists $sums $net]} {
      dict set sums $net 0.0
      dict set counts $net 0
    }
    dict set sums $net [expr {[dict get $sums $net] + $latency}]
    dict incr counts $net
  }
  set leaves [dict create]
  dict for {net sum} $sums {
    lassign [port_location [[$net getFirstOutput] getInst]] x y
    dict lappend leaves [port_branch $net] [list $net [expr {$sum / [dict get $counts $net]}] $x $y]
  }
  return $leaves
}

# Moves a register clock pin to the leaf of its branch that lands nearest
# target, within reach. Returns the leaf's latency, or nothing.
proc port_move {name target tolerance} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  lassign [port_location [$iterm getInst]] x y
  set best ""
  set best_score 0
  set branch [port_branch $net]
  if {![dict exists $::port_leaves $branch]} {
    return ""
  }
  foreach leaf [dict get $::port_leaves $branch] {
    lassign $leaf candidate latency leaf_x leaf_y
    set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $::port_units}]
    set error [expr {abs($latency - $target)}]
    if {$candidate eq $net || $distance > $::port_reach || $error > $tolerance} {
      continue
    }
    set score [expr {$error + 0.2 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $leaf
      set best_score $score
    }
  }
  if {$best eq ""} {
    return ""
  }
  $iterm disconnect
  $iterm connect [lindex $best 0]
  return [lindex $best 1]
}

# Setup slack of the paths that registers launch, less 10 ps. Paths to
# outputs count from the mean arrival, as for inputs above.
proc port_room {cells mean} {
  set room 1e9
  foreach end [find_timing_paths -from $cells -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {[$end is_output_delay]} {
      set slack [expr {$slack + $mean}]
    }
    set room [expr {min($room, $slack - 10.0)}]
  }
  return $room
}

proc port_delay {name} {
  set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
  lassign [port_location $inst] x y
  insert_buffer -buffer_cell $::port_buffer -load_pins [get_pins $name] \
    -location [list [expr {double($x) / $::port_units}] [expr {double($y) / $::port_units}]] -buffer_name port_clock_buffer_
}

# PORT REGISTERS
# These are the registers that sign-off holds to the mean: capture pins of
# paths from data inputs, and the start points of paths to outputs. Until the
# SDC is read again the port delays count from the clock source, so input
# slack here is the final slack plus the mean arrival, and output slack the
# final slack less it.
set inputs [all_inputs -no_clocks]
set port_registers [dict create]
set port_gates [dict create]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {[$end is_path_delay] || ![$end is_check]} {
    continue
  }
  set pin [port_name [[$end target_clk_path] pin]]
  set slack [get_property $end slack]
  if {![dict exists $port_registers $pin] || $slack < [dict get $port_registers $pin]} {
    dict set port_registers $pin $slack
  }
  if {[string match */ENA [get_full_name [$end pin]]]} {
    dict set port_gates [[[sta::sta_to_db_pin [$end pin]] getInst] getName] $slack
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set name [port_name $pin]
  if {![dict exists $port_registers $name]} {
    dict set port_registers $name ""
  }
}
lassign [port_latencies $port_clock] mean latencies
set port_pins {}
set early 0.0
set late 0.0
foreach name [dict keys $port_registers] {
  if {[dict exists $latencies $name]} {
    lappend port_pins $name
    set offset [expr {[dict get $latencies $name] - $mean}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
  }
}
set port_original_nets [dict create]
foreach name $port_pins {
  dict set port_original_nets $name [[sta::sta_to_db_pin [get_pins $name]] getNet]
}
puts [format "Port registers on %s: %d, from %+.1f to %+.1f ps of the mean arrival %.1f ps." \
  $port_clock [llength $port_pins] $early $late $mean]

# USEFUL SKEW ON THE GATE COPIES
# A gate copy whose enable comes from an input port is clocked well before
# its registers, by the gate and the buffers below it, and its enable path
# loses that difference. The copy's clock pin is moved to a later net of the
# gate tree, as far as its latest register stays within port_useful of the
# mean and the paths that its registers launch keep 10 ps. A gate copy gets
# no buffer of its own: on run E a BUFx2 at one copy's clock pin moved its
# registers 22 to 30 ps, more than the buffer's own delay, because the gate
# then sees a slower edge as well.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [port_location [[$net getFirstOutput] getInst]] x y
    lappend gate_nets [list $net [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] $x $y]
  }
}
set gates_moved {}
dict for {gate slack} $port_gates {
  set slack [expr {$slack - $mean}]
  if {$slack >= 0} {
    continue
  }
  set registers {}
  set pending [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match BUF* [[$sink getMaster] getName]]} {
        if {[[$sink findITerm Y] getNet] ne "NULL"} {
          lappend pending [[$sink findITerm Y] getNet]
        }
      } else {
        lappend registers [$sink getName]
      }
    }
  }
  set latest -1e9
  foreach register $registers {
    set name $register/CLK
    if {[dict exists $latencies $name]} {
      set latest [expr {max($latest, [dict get $latencies $name] - $mean)}]
    }
  }
  if {$latest < -1e8} {
    continue
  }
  set cells {}
  foreach register $registers {
    lappend cells [get_cells $register]
  }
  set room [port_room $cells $mean]
  set shift [expr {min(5.0 - $slack, $port_useful - $latest, $room)}]
  if {$shift < 5.0} {
    continue
  }
  set iterm [[$block findInst $gate] findITerm CLK]
  set arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
  lassign [port_location [$iterm getInst]] x y
  set best ""
  set best_score 0
  foreach entry $gate_nets {
    lassign $entry net net_arrival net_x net_y
    set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $::port_units}]
    set gain [expr {$net_arrival - $arrival}]
    if {$net eq [$iterm getNet] || $distance > $::port_reach || $gain < 5.0 || $gain > $shift} {
      continue
    }
    set score [expr {$shift - $gain + 0.2 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $entry
      set best_score $score
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect [lindex $best 0]
    lappend gates_moved $gate
  }
}
estimate_parasitics -placement

# INTO THE WINDOW
# Direct edits come first and buffers after, since the resizer stops with
# EST-0104 on a database edited since the last estimate.
lassign [port_latencies $port_clock] mean latencies
set ::port_leaves [port_leaves $latencies]
set moved 0
set buffered {}
set stranded {}
foreach name $port_pins {
  set offset [expr {[dict get $latencies $name] - $mean}]
  if {abs($offset) <= $port_window} {
    continue
  }
  if {[port_move $name $mean [expr {$port_window / 2}]] ne ""} {
    incr moved
  } elseif {$offset < 0} {
    lappend buffered $name
  } else {
    lappend stranded $name
  }
}
estimate_parasitics -placement
foreach name $buffered {
  port_delay $name
}
estimate_parasitics -placement

# USEFUL SKEW ON THE INPUT SIDE
# The capture registers of the filter's request port have the 590 ps input
# budget and one level of compare logic, and miss setup by up to 48 ps. Such
# a register is clocked later, up to port_useful after the mean, so its input
# paths gain what its own launched paths can give up with 10 ps to spare.
# Hold at FF on these paths loses about 0.6 of the move, and the repair
# after this script mends it.
lassign [port_latencies $port_clock] mean latencies
set ::port_leaves [port_leaves $latencies]
set skewed {}
set groups [dict create]
foreach name $port_pins {
  set slack [dict get $port_registers $name]
  if {$slack eq ""} {
    continue
  }
  set slack [expr {$slack - $mean}]
  set offset [expr {[dict get $latencies $name] - $mean}]
  if {$slack >= 0 || $offset >= $port_useful - 5.0} {
    continue
  }
  set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
  set room [port_room [get_cells [$inst getName]] $mean]
  set target [expr {min($port_useful, $offset - $slack, $offset + $room)}]
  if {$target - $offset < 5.0} {
    continue
  }
  if {[port_move $name [expr {$mean + $target}] 5.0] ne ""} {
    lappend skewed $name
  } elseif {$target - $offset >= $port_buffer_delay} {
    dict lappend groups [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName] $name
  }
}

# Registers of one leaf share one buffer.
estimate_parasitics -placement
dict for {net names} $groups {
  set pins {}
  foreach name $names {
    lappend pins [get_pins $name]
  }
  lassign [port_location [[sta::sta_to_db_pin [lindex $pins 0]] getInst]] x y
  insert_buffer -buffer_cell $::port_buffer -load_pins $pins \
    -location [list [expr {double($x) / $::port_units}] [expr {double($y) / $::port_units}]] -buffer_name port_clock_buffer_
  lappend skewed {*}$names
}
estimate_parasitics -placement

# BACK WHERE A MOVE OVERSHOT
# A move changes the load of the leaf that it joins, and a port clock buffer
# also slows the edge, so a register can end later than planned (on run F one
# group ended 50.3 ps after the mean, past sign-off's 45.45 ps). A register
# that ends more than port_limit from the mean goes back to the net that it
# had before this script, and a buffer left without loads is removed. Two
# rounds, because a return changes the loads again.
set returned 0
for {set round 0} {$round < 2} {incr round} {
  lassign [port_latencies $port_clock] mean latencies
  foreach name $port_pins {
    set offset [expr {[dict get $latencies $name] - $mean}]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set original [dict get $port_original_nets $name]
    if {abs($offset) <= $port_limit || [$iterm getNet] eq $original} {
      continue
    }
    $iterm disconnect
    $iterm connect $original
    incr returned
  }
  foreach inst [$block getInsts] {
    if {![string match port_clock_buffer_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} {
      continue
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
}
puts "Port registers returned to their own clock net: $returned."

lassign [port_latencies $port_clock] mean latencies
set early 0.0
set late 0.0
foreach name $port_pins {
  set offset [expr {[dict get $latencies $name] - $mean}]
  set early [expr {min($early, $offset)}]
  set late [expr {max($late, $offset)}]
}
puts [format "Port registers now from %+.1f to %+.1f ps of the mean arrival %.1f ps: %d moved to another leaf,\
  %d on a buffer of their own, %d clocked later for their input paths, %d gate copies moved." \
  $early $late $mean $moved [llength $buffered] [llength $skewed] [llength $gates_moved]]
foreach name $stranded {
  puts "No leaf of its branch within $::port_reach um arrives early enough for $name."
}
