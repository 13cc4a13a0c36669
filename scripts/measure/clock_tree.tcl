set database $::env(MEASURE_INPUT)
set report_path $::env(MEASURE_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER LIBRARIES
set nldm $platform/lib/NLDM
foreach flavour {R L SL} {
  foreach lib [lsort [glob $nldm/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}

# DESIGN
read_db $database
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macros [$master getName]] < 0} {
    lappend macros [$master getName]
  }
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

# CONSTRAINTS
# Clocks are propagated on every database, so that one without a tree is timed
# the same way and fails on its missing buffers.
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks $clock
  }
}
set_propagated_clock $clocks

# PARASITICS
set ::env(PLATFORM_DIR) $platform
source $::env(MEASURE_RC)
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
  read_spef $::env(MEASURE_SPEF)
  set parasitics "spef $::env(MEASURE_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement, layer RC from $::env(MEASURE_RC)"
}

set report [open $report_path w]
puts $report "database $database"
puts $report "parasitics $parasitics"
puts $report "time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"

# REGISTER CLOCK PINS
# SRAM clock pins are register clock pins to OpenSTA, but they are reported apart.
set registers [dict create]
set srams [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set srams $iterm $pin
  } else {
    dict set registers $iterm $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $srams [$inst findITerm clk]]} {
    error "SRAM [$inst getName] has no clk pin that OpenSTA takes for a clock pin"
  }
}

# TREE WALK
# Each clock is followed from its source through buffers, inverters and clock
# gates. A register takes the name of the nearest gate above it as its branch,
# with the copy number of a cloned gate removed, and its depth counts the
# buffers and inverters on the way. The count of inverters tells which
# transition of the pin the clock edge arrives as. A buffer or inverter whose
# output drives nothing is a dummy load of the tree builder, counted apart.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc is_gate {master} {
  return [string match ICG* [$master getName]]
}

# Copies of a cloned gate are named <gate>_clone<N>.
proc branch_name {gate} {
  regsub {_clone[0-9]+$} $gate {} branch
  return $branch
}

proc walk_tree {start} {
  global registers srams
  set found [dict create buffers {} inverters {} loads {} gates {} sinks {}]
  set pending [list [list $start 0 0 ungated]]
  set visited [dict create]
  for {set index 0} {$index < [llength $pending]} {incr index} {
    lassign [lindex $pending $index] net depth inversions branch
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $registers $iterm] || [dict exists $srams $iterm]} {
        dict set found sinks $iterm [list $branch $depth $inversions]
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set next_depth $depth
      set next_inversions $inversions
      set next_branch $branch
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      if {[is_repeater $master] && [llength $outputs] == 0} {
        dict set found loads [$inst getName] 1
      } elseif {[is_repeater $master]} {
        incr next_depth
        if {[is_inverter $master]} {
          dict set found inverters [$inst getName] 1
          incr next_inversions
        } else {
          dict set found buffers [$inst getName] 1
        }
      } elseif {[is_gate $master]} {
        dict set found gates [$inst getName] 1
        set next_branch [branch_name [$inst getName]]
      } else {
        continue
      }
      foreach output $outputs {
        lappend pending [list $output $next_depth $next_inversions $next_branch]
      }
    }
  }
  return $found
}

proc source_net {source} {
  global block
  set bterm [$block findBTerm [get_full_name $source]]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  return [[sta::sta_to_db_pin $source] getNet]
}

# Arrival of the active edge, early and late, from the clock edge that launches it
proc latency {pin clock edge inversions} {
  set transition $edge
  if {$inversions % 2} {
    set transition [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  set origin [sta::time_sta_ui [$clock time $edge]]
  return [format "%.3f\t%.3f" \
    [expr {[get_property $pin arrival_min_$transition] - $origin}] \
    [expr {[get_property $pin arrival_max_$transition] - $origin}]]
}

# CLOCKS
foreach clock $clocks {
  set name [get_name $clock]
  set sources {}
  set tree [dict create buffers {} inverters {} loads {} gates {} sinks {}]
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
    set found [walk_tree [source_net $source]]
    foreach key {buffers inverters loads gates sinks} {
      dict set tree $key [dict merge [dict get $tree $key] [dict get $found $key]]
    }
  }
  set sinks [dict get $tree sinks]
  puts $report [format "clock\t%s\t%.3f\t%s" $name [get_property $clock period] [join $sources ,]]
  puts $report [format "tree\t%s\t%d\t%d\t%d" $name [dict size [dict get $tree buffers]] \
    [dict size [dict get $tree inverters]] [dict size [dict get $tree loads]]]
  foreach gate [dict keys [dict get $tree gates]] {
    puts $report "gate\t$name\t[branch_name $gate]\t$gate"
  }

  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      set kind [expr {[dict exists $registers $iterm] ? "register" : "sram"}]
      set branch -
      set depth -
      set inversions 0
      if {[dict exists $sinks $iterm]} {
        lassign [dict get $sinks $iterm] branch depth inversions
      }
      set arrival [latency $pin $clock $edge $inversions]
      puts $report "$kind\t$name\t$edge\t$branch\t$depth\t$arrival\t[get_full_name $pin]"
    }
  }
}

# UNCLOCKED PINS
dict for {iterm pin} [dict merge $registers $srams] {
  if {[llength [get_property $pin clocks]] == 0} {
    puts $report "unclocked\t[get_full_name $pin]"
  }
}
puts $report "end"
close $report
