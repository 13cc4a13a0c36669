# Shared by the ECO stage's sessions (flow/eco.tcl, flow/eco_figures.tcl).

proc report_eco_figures { label } {
  foreach corner {slow fast} {
    puts [format "ECO %s %s setup %.1f ps tns %.1f ps hold %.1f ps tns %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts [format "ECO %s slew %d capacitance %d" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# PIN ACCESS
# The router reaches each pin at one of the access points that its pin access
# step gives the pin. The step is computed afresh at each routing, on the
# placement as it then stands, and a cell's points follow the cells near it,
# so the ECO's routing can give a cell that the ECO left alone other points
# than the first routing did. A net that keeps its wires still meets such a
# pin at the old point. Where the router then holds that wire in a region
# without any of the pin's new points, it stops with DRT-1231 (a pin without
# access point). The ECO therefore records every pin's preferred access point
# on the routed database (eco_access_write, in flow/eco.tcl), runs pin access
# on the ECO's placement before its routing (flow/eco_route.tcl), destroys
# the wires of each net that has a pin whose point moved, and stops before
# routing if a pin still has no point or a kept wire a moved one
# (eco_access_check).

# Every pin of a signal net: its cell's place and orientation, and its
# preferred access points, each as x, y (from the cell's origin) and layer. A
# cell given another threshold voltage keeps its layout, so its master is
# left out.
proc eco_access_points { block } {
  set points [dict create]
  foreach inst [$block getInsts] {
    set place [concat [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set aps {}
      foreach ap [$iterm getPrefAccessPoints] {
        lappend aps [concat [$ap getPoint] [[$ap getLayer] getName]]
      }
      dict set points [$inst getName]/[[$iterm getMTerm] getName] [list $place [lsort $aps]]
    }
  }
  return $points
}

proc eco_access_write { block file } {
  set points [eco_access_points $block]
  set out [open $file w]
  dict for {pin entry} $points {
    puts $out [list $pin $entry]
  }
  close $out
  return [dict size $points]
}

proc eco_access_read { file } {
  set points [dict create]
  set in [open $file r]
  while { [gets $in line] >= 0 } {
    dict set points [lindex $line 0] [lindex $line 1]
  }
  close $in
  return $points
}

# Nets of two or more pins: those that keep wires and those to be routed.
proc eco_access_nets { block } {
  set kept {}
  set open {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2 } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      lappend kept $net
    } else {
      lappend open $net
    }
  }
  return [list $kept $open]
}

# Pins on kept wires whose cell or preferred access point is not as recorded
# (stale), and pins of standard cells on nets to be routed with no access
# point (missing). The router's preferred points are those of its standard
# cell patterns, so the SRAMs' pins are not counted as missing.
# Each is a list of the pin, its net, and its old and new entries.
proc eco_access_problems { block old new } {
  lassign [eco_access_nets $block] kept open
  set stale {}
  set missing {}
  foreach net $kept {
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set now [dict get $new $pin]
      set was [expr { [dict exists $old $pin] ? [dict get $old $pin] : "none" }]
      if { $was != $now } {
        lappend stale [list $pin [$net getName] $was $now]
      }
    }
  }
  foreach net $open {
    foreach iterm [$net getITerms] {
      if { ![[$iterm getInst] isCore] } {
        continue
      }
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if { [llength [lindex [dict get $new $pin] 1]] == 0 } {
        lappend missing [list $pin [$net getName] none [dict get $new $pin]]
      }
    }
  }
  return [list $stale $missing]
}

# Stops with the first pins' names if a pin to be routed has no access point
# or a kept wire meets a pin whose point moved.
proc eco_access_check { block old new } {
  lassign [eco_access_problems $block $old $new] stale missing
  puts [format "ECO pin access check: %d pins on kept wires with a moved point, %d pins to route without one" \
    [llength $stale] [llength $missing]]
  set lines {}
  foreach problem [lrange $missing 0 9] {
    lappend lines "no access point: [lindex $problem 0] (net [lindex $problem 1])"
  }
  foreach problem [lrange $stale 0 9] {
    lappend lines "kept wire, moved access point: [lindex $problem 0] (net [lindex $problem 1]) was [lindex $problem 2], now [lindex $problem 3]"
  }
  if { [llength $lines] > 0 } {
    error "ECO pin access check failed:\n[join $lines \n]"
  }
}
