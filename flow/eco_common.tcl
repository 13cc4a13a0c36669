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
# (eco_access_check). A kept wire can also stop the router where it touches
# a pin far from that pin's points (eco_access_regions, at the end).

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

# Stops with the first pins' names if a pin to be routed has no access point,
# a kept wire meets a pin whose point moved, or a kept wire touches a pin in
# a region of the router's first passes without its preferred point
# (eco_access_regions, below).
proc eco_access_check { block old new } {
  lassign [eco_access_problems $block $old $new] stale missing
  set regions [eco_access_regions $block]
  puts [format "ECO pin access check: %d pins on kept wires with a moved point, %d pins to route without one, %d pins touched by a kept wire in a region without their point" \
    [llength $stale] [llength $missing] [llength $regions]]
  set lines {}
  foreach problem [lrange $regions 0 9] {
    lappend lines "kept wire in a region without the pin's point: [lindex $problem 0] (net [lindex $problem 1]) touched at [lindex $problem 2], points [lindex $problem 3], region grid offset [lindex $problem 4]"
  }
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

# REGIONS OF THE FIRST PASSES
# While it keeps wires, the router runs its first three passes in regions of
# 7 by 7 global routing cells, the region grid starting at cell 0, 5 and 2
# in turn (its strategy of offsets 0, -2 and -5). At the start of a region
# it takes, for each net whose wires it keeps, every pin that a wire of the
# net ends on or meets by a via inside the region, and stops with DRT-1231
# if none of that pin's access points lies inside the region too. The first
# routing laid those wires with other regions in its later passes, and it
# ends wires on the edges of its first pass's regions, so a wire can end on
# a pin at a region's edge, or in a region, while the pin's points lie in
# the next one: an SDFHx1's scan enable pin runs 1 um along M2, and the
# clean build of release 1.1 stopped on a wire that ended on its far end.
# eco_access_regions lists each pin of a kept wire that a wire point
# touches (a point of the wire or a via inside the pin's box) in a region
# of those passes that holds none of the pin's preferred access points.
# Only the preferred points are known, so a pin whose other points would
# serve is listed too, and its net is laid anew without need.

# Region edges along one axis: every seventh grid line from the offset on,
# with both ends of the grid
proc eco_region_edges { lines offset } {
  set edges [list [lindex $lines 0]]
  set count [llength $lines]
  for { set index [expr { (7 + $offset) % 7 }] } { $index < $count } { incr index 7 } {
    if { $index > 0 } {
      lappend edges [lindex $lines $index]
    }
  }
  if { [lindex $edges end] != [lindex $lines end] } {
    lappend edges [lindex $lines end]
  }
  return $edges
}

# Indexes of the regions whose closed span holds the coordinate
proc eco_region_spans { edges value } {
  set spans {}
  for { set index 0 } { $index < [llength $edges] - 1 } { incr index } {
    if { [lindex $edges $index] <= $value && $value <= [lindex $edges [expr { $index + 1 }]] } {
      lappend spans $index
    } elseif { [lindex $edges $index] > $value } {
      break
    }
  }
  return $spans
}

proc eco_access_regions { block } {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  # die edge as the last line
  set die [$block getDieArea]
  lappend grid_x [$die xMax]
  lappend grid_y [$die yMax]
  set grids {}
  foreach offset {0 -2 -5} {
    lappend grids [list $offset [eco_region_edges $grid_x $offset] [eco_region_edges $grid_y $offset]]
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    # wire points and via places
    set points [dict create]
    $decoder begin [$net getWire]
    set point {}
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [lrange [$decoder getPoint] 0 1]
        dict set points $point 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$inst isCore] } {
        continue
      }
      set box [$iterm getBBox]
      set touched {}
      foreach point [dict keys $points] {
        lassign $point x y
        if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
          lappend touched $point
        }
      }
      if { [llength $touched] == 0 } {
        continue
      }
      lassign [$inst getLocation] origin_x origin_y
      set aps {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] x y
        lappend aps [list [expr { $origin_x + $x }] [expr { $origin_y + $y }]]
      }
      foreach point $touched {
        lassign $point x y
        set bad ""
        foreach entry $grids {
          lassign $entry offset edges_x edges_y
          foreach span_x [eco_region_spans $edges_x $x] {
            foreach span_y [eco_region_spans $edges_y $y] {
              set inside 0
              foreach ap $aps {
                lassign $ap ap_x ap_y
                if { [lindex $edges_x $span_x] <= $ap_x && $ap_x <= [lindex $edges_x [expr { $span_x + 1 }]]
                     && [lindex $edges_y $span_y] <= $ap_y && $ap_y <= [lindex $edges_y [expr { $span_y + 1 }]] } {
                  set inside 1
                }
              }
              if { !$inside } {
                set bad $offset
              }
            }
          }
        }
        if { $bad ne "" } {
          lappend found [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName] $point $aps $bad]
          break
        }
      }
    }
  }
  return $found
}
