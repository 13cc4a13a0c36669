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
# net ends on or meets by a via inside the region, gives it the access
# points of its class (the cell's pin access index) that lie inside the
# region, and stops with DRT-1231 if there is none. The first routing laid
# those wires with other regions in its later passes, and it ends wires on
# the edges of its first pass's regions, so a wire can end on a pin at a
# region's edge, or in a region, while the pin's points lie in the next
# one: an SDFHx1's scan enable pin runs 1 um along M2, and the clean build
# of release 1.1 stopped on a wire that ended on its left end, 9 nm left of
# the pin's first point, on a region's edge.
# eco_access_regions lists each pin of a kept wire that a wire point
# touches (a point of the wire or a via inside the pin's box) in a region
# of those passes that holds none of the pin's access points. OpenROAD's
# Tcl gives only a pin's preferred point, so the block is written to
# objects/5_2_route_eco_access.odb and flow/eco_access_regions.py reads
# every point of each pin's class with OpenROAD's Python. Each entry is the
# pin, its net, the wire point, the class's points and the region grid
# offset without one of them. A failed or missing reading stops the session
# with the script's own lines.
proc eco_access_regions { block } {
  set db_file $::env(OBJECTS_DIR)/5_2_route_eco_access.odb
  set out_file $::env(OBJECTS_DIR)/5_2_route_eco_access_regions.tsv
  file delete -force $db_file $out_file
  write_db $db_file
  set ::env(ECO_ACCESS_DB) $db_file
  set ::env(ECO_ACCESS_OUT) $out_file
  set err_file $::env(OBJECTS_DIR)/5_2_route_eco_access_regions.err
  if { [catch { exec [info nameofexecutable] -python -no_init -exit $::env(TXD_ROOT)/flow/eco_access_regions.py >@ stdout 2> $err_file } message] } {
    set in [open $err_file r]
    set lines [split [string trim [read $in]] \n]
    close $in
    set said [lsearch -all -inline $lines "eco_access_regions:*"]
    if { [llength $said] == 0 } {
      set said [lrange $lines end-4 end]
    }
    error "eco_access_regions failed ($message):\n[join $said \n]"
  }
  set in [open $out_file r]
  set header [gets $in]
  if { ![string match "# pin*" $header] } {
    error "eco_access_regions: $out_file has no header"
  }
  set found {}
  while { [gets $in line] >= 0 } {
    set fields [split $line "\t"]
    if { [llength $fields] != 5 } {
      error "eco_access_regions: unparsed line in $out_file: $line"
    }
    lassign $fields pin net point aps offset
    set points {}
    foreach ap [split $aps " "] {
      lappend points [split $ap ,]
    }
    lappend found [list $pin $net $point $points $offset]
  }
  close $in
  file delete -force $db_file
  return $found
}
