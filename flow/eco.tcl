# The stage table (scripts/flow_times.py) reads the thread count from this line.
puts "Using [ord::thread_count] thread(s)"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source $::env(TXD_ROOT)/flow/eco_common.tcl

# PIN ACCESS OF THE ROUTED DATABASE
# Each pin's preferred access point as the first routing left it, for the
# check before the ECO's routing (flow/eco_common.tcl).
puts "ECO access points recorded for [eco_access_write $block $::env(OBJECTS_DIR)/5_2_route_access.txt] pins"

proc cell_layout { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" } {
          lappend shapes [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [$layer getType] in {ROUTING CUT} } {
      lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# ROUTED PARASITICS
# Both corners take the one set of extraction rules that the kit has. Each
# corner reads it by name, because a single read_spef with two corners loaded
# can leave the fast corner's hold off by a few picoseconds.
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
report_eco_figures routed

# NETLIST BEFORE REPAIR
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

# REPAIR
# The nets that the repair creates have no parasitics until the extraction at
# the end (EST-0027), so the repaired figures are optimistic on them. The
# clock leaves are mended first (flow/eco_clocks.tcl), and registers that
# start the worst paths are clocked earlier (eco_clock_early_launch), so that
# the repair sees the registers where they will be clocked.
#
# Margins. Run T's ECO repaired to -6.1 ps at SS by these figures and read
# -37.0 ps after its routing, and 14 pins that the repair had left under the
# slew limit were over it at FF after the routing (up to 0.3246 ns against
# 0.32). The repair therefore aims at eco_setup_margin of setup slack and
# mends slews within eco_slew_margin percent of their limit. On run T's
# routed database with the early launch, a margin of 15 ps gave +15.1 ps
# (1,597 cells resized, most by a threshold swap) and 25 ps gave +8.3 ps
# (4,126 resized), so 15 ps it is. The hold repair keeps the same margin: a
# first try that left it out ended at +8.7 ps, the hold buffers having taken
# the rest.
set eco_setup_margin 15
set eco_slew_margin 10
log_cmd global_route -start_incremental
source $::env(TXD_ROOT)/flow/eco_clocks.tcl
eco_clocks clk
eco_clock_early_launch clk
set ::env(SLEW_MARGIN) $eco_slew_margin
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) $eco_setup_margin
repair_timing_helper -setup
repair_timing_helper -hold
unset ::env(SETUP_SLACK_MARGIN)
report_eco_figures repaired

# LEGALIZE NEW, RESIZED AND MOVED CELLS
# Every other cell is locked, so that the routed wires around it stay valid.
# A cell swapped to another threshold voltage keeps its layout and its wires,
# so it is held too.
set held {}
set changed {}
set layouts [dict create]
set swapped 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  if { ![dict exists $masters $name] || [dict exists $::eco_clock_relocated $name] } {
    lappend changed $inst
    continue
  }
  set old_master [dict get $masters $name]
  if { $old_master != [$master getName] } {
    set pair [list $old_master [$master getName]]
    if { ![dict exists $layouts $pair] } {
      set old_layout [cell_layout [[ord::get_db] findMaster $old_master]]
      dict set layouts $pair [expr { $old_layout == [cell_layout $master] }]
    }
    if { ![dict get $layouts $pair] } {
      lappend changed $inst
      continue
    }
    incr swapped
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "ECO cells new or resized [llength $changed], held [llength $held] (threshold swaps $swapped)"

if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
log_cmd detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# NETS TO ROUTE AGAIN
# A net is rerouted when its pins changed or one of its cells is new, resized
# or moved. Its old wire is destroyed, so the router lays it anew from the
# guides instead of keeping a wire that no longer reaches the pins.
set pins_after [net_pins $block]
set reroute [dict create]
dict for {name pins} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins } {
    dict set reroute $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO nets rerouted [dict size $reroute], wires destroyed $destroyed"

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The ECO's routing runs in a session of its own (flow/eco_route.tcl), which
# reads this database with the guides of the incremental global routing. In
# this session, which also holds the timing graph and both corners'
# parasitics, run M's ECO routing started at 9.7 GB and reached the
# machine's memory at 30% of its first pass.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_placed.odb
