# Bad inputs for the ECO's pin access check (flow/eco_common.tcl), on the
# ECO's placed database: ECO_ACCESS_CASE=moved moves a cell whose nets keep
# their wires by two sites, and ECO_ACCESS_CASE=cleared takes the preferred
# access points off a pin of a net to be routed, as a pin access that found
# none would leave it, each after the nets that the ECO's routing lays anew
# for the regions of its first passes have lost their wires, as there; and
# ECO_ACCESS_CASE=region keeps those wires, so that a kept wire touches a
# pin in a region without its points. ECO_ACCESS_CASE=class gives a pin of
# a cell whose nets keep their wires another master's access point as its
# preferred one, so that flow/eco_access_regions.py cannot find it among its
# class's points and must stop rather than read the table on. The check must
# stop and name that cell; the session fails if it passes. Nothing is
# written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_placed.odb 5_1_grt.sdc
source $::env(TXD_ROOT)/flow/eco_common.tcl
set block [ord::get_db_block]
set case $::env(ECO_ACCESS_CASE)

# The first core cell, in the database's order, whose nets all keep wires
# (moved) or whose nets are all to be routed (cleared).
proc eco_access_victim { block kept } {
  foreach inst [$block getInsts] {
    if { ![$inst isCore] || [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    set count 0
    set ok 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      incr count
      if { ([$net getWire] != "NULL") != $kept } {
        set ok 0
      }
    }
    if { $ok && $count >= 2 } {
      return $inst
    }
  }
  error "no cell for the case"
}

set access_args {}
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
if { $case ni {moved cleared region class} } {
  error "ECO_ACCESS_CASE must be moved, cleared, region or class"
}
log_cmd pin_access {*}$access_args
set regions [eco_access_regions $block]
if { $case == "region" } {
  if { [llength $regions] == 0 } {
    error "ECO access test (region): no pin touched by a kept wire in a region without its point"
  }
  set pin [lindex [lindex $regions 0] 0]
  set victim [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
} else {
  foreach problem $regions {
    set wire [[$block findNet [lindex $problem 1]] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
if { $case == "moved" } {
  set victim [eco_access_victim $block 1]
  lassign [$victim getLocation] x y
  set site [[lindex [$block getRows] 0] getSite]
  $victim setLocation [expr { $x + 2 * [$site getWidth] }] $y
  log_cmd pin_access {*}$access_args
} elseif { $case == "class" } {
  set victim [eco_access_victim $block 1]
  set done 0
  foreach iterm [$victim getITerms] {
    set net [$iterm getNet]
    if { $done || $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach ap [$iterm getPrefAccessPoints] {
      set mpin [$ap getMPin]
      foreach other [$block getAccessPoints] {
        set other_pin [$other getMPin]
        if { $other_pin != "NULL" && [$other_pin getMaster] != [$victim getMaster] } {
          $iterm setAccessPoint $mpin $other
          set done 1
          break
        }
      }
      break
    }
  }
  if { !$done } {
    error "ECO access test (class): no preferred point to replace on [$victim getName]"
  }
} elseif { $case == "cleared" } {
  set victim [eco_access_victim $block 0]
  foreach iterm [$victim getITerms] {
    $iterm clearPrefAccessPoints
  }
}
puts "ECO access test ($case): [$victim getName]"
set old [eco_access_read $::env(OBJECTS_DIR)/5_2_route_access.txt]
set new [eco_access_points $block]
if { [catch { eco_access_check $block $old $new } message] } {
  puts "ECO access test ($case): the check failed as it should:\n$message"
  if { [string first [$victim getName] $message] < 0 } {
    error "ECO access test ($case): the check did not name [$victim getName]"
  }
} else {
  error "ECO access test ($case): the check passed a bad input"
}
