# The stage table (scripts/flow_times.py) reads the thread count from this line.
puts "Using [ord::thread_count] thread(s)"

# VT SWAP ON THE ROUTED DATABASE
# The last misses after the ECO's routing are mended by giving cells their
# SLVT twin. In the kit's LEFs an SLVT cell has the same outline, pins and
# obstructions as its LVT twin, and differs only in the Vt layers, so the
# wires stay as routed, the extraction of the figures session still holds,
# and no routing runs. This session reads that extraction and loads the
# typical corner as well, since sign-off judges clock slew there.
#
# 1. Clock slew: a clock net whose registers see more than
#    eco_swap_clock_slew at TT gets its driver's SLVT twin.
# 2. Setup: on the worst path to each endpoint under eco_swap_setup_margin at
#    SS, the LVT cell with the largest delay gets its SLVT twin, one cell at a
#    time, until the endpoint meets the margin.
# A swap that takes hold at any corner under eco_swap_hold_margin, or that
# does not raise the slack it was made for, is undone.
# 3. Stage balance: the fan-in of a decode stage with far more slack than the
#    worst gets RVT twins, which share the same LEF geometry as well.
#
# Run M after the ECO's routing had 3 setup endpoints at SS under 0 ps
# (-3.6 ps) and 9 clock pins of one leaf over sign-off's 60 ps at TT
# (62.2 ps, a BUFx12f 38 um from its registers).
set ::eco_swap_clock_slew 57.0
set ::eco_swap_setup_margin 2.0
set ::eco_swap_hold_margin 5.0
set ::eco_swap_limit 200

set ::env(CORNERS) "slow typical fast"
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(TXD_ROOT)/flow/eco_common.tcl
source $::env(TXD_ROOT)/flow/eco_clocks.tcl
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_2_route_eco.spef
}

# The SLVT twin of an LVT cell, or "" where there is none.
proc eco_swap_twin {cell} {
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

proc eco_swap_hold {} {
  set worst 1e9
  foreach corner {slow typical fast} {
    set worst [expr {min($worst, [sta::worst_slack -corner $corner -min])}]
  }
  return $worst
}

# Largest slew at a pin at one corner, read from report_slews.
proc eco_swap_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ *[-0-9.]+:([-0-9.]+) +v +[-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "ECO swap: can't read the slew of [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc eco_swap_clock_pins {} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::eco_swap_clock_slew} {
      continue
    }
    set slew [eco_swap_slew $pin typical]
    if {$slew > $::eco_swap_clock_slew} {
      lappend over $pin $slew
    }
  }
  return $over
}

proc eco_swap_report {label} {
  report_eco_figures $label
  set worst 0.0
  set count 0
  foreach {pin slew} [eco_swap_clock_pins] {
    set worst [expr {max($worst, $slew)}]
    incr count
  }
  puts [format "ECO swap %s: %d clock pins over %.0f ps at TT, worst %.1f ps" \
    $label $count $::eco_swap_clock_slew $worst]
  lassign [eco_clock_latencies clk] mean latencies
  eco_clock_report "swap $label" $mean $latencies [eco_clock_port_registers] [eco_clock_leaves $latencies]
}

set ::eco_swap_count 0
set ::eco_swap_undone 0

proc eco_swap_apply {cell twin} {
  set old [get_property $cell ref_name]
  if {![replace_cell $cell $twin]} {
    error "ECO swap: [get_full_name $cell] could not be made $twin"
  }
  incr ::eco_swap_count
  return $old
}

proc eco_swap_undo {cell old} {
  if {![replace_cell $cell $old]} {
    error "ECO swap: [get_full_name $cell] could not be made $old again"
  }
  incr ::eco_swap_count -1
  incr ::eco_swap_undone
}

eco_swap_report before

# 1. CLOCK SLEW
set drivers {}
foreach {pin slew} [eco_swap_clock_pins] {
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  dict set drivers [get_full_name $driver] $driver
}
dict for {name driver} $drivers {
  set twin [eco_swap_twin $driver]
  if {$twin eq ""} {
    puts "ECO swap clock: $name ([get_property $driver ref_name]) has no SLVT twin"
    continue
  }
  set hold [eco_swap_hold]
  set old [eco_swap_apply $driver $twin]
  if {[eco_swap_hold] < min($hold, $::eco_swap_hold_margin)} {
    eco_swap_undo $driver $old
    puts "ECO swap clock: $name to $twin undone, hold [format %.1f [eco_swap_hold]] ps"
    continue
  }
  puts "ECO swap clock: $name $old to $twin"
}

# 2. SETUP
set tried {}
set tries 0
while {$::eco_swap_count < $::eco_swap_limit && [incr tries] <= 2 * $::eco_swap_limit} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -slack_max $::eco_swap_setup_margin -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  # A path end is stale once a cell changes: keep its endpoint pin instead.
  set endpin [get_property $end endpoint]
  set endpoint [get_full_name $endpin]
  # Cells on the path by their delay, largest first.
  set cells {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      # Registers keep their Vt, so that the clock tree's loads stay as built.
      set sequential [regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $cell ref_name]]
      if {!$sequential && ![dict exists $tried $name] && [eco_swap_twin $cell] ne ""} {
        lappend cells [list [expr {$arrival - $previous}] $name $cell]
      }
    }
    set previous $arrival
  }
  if {[llength $cells] == 0} {
    puts [format "ECO swap setup: %s at %.1f ps has no LVT cell left to swap" $endpoint $slack]
    break
  }
  lassign [lindex [lsort -real -decreasing -index 0 $cells] 0] delay name cell
  dict set tried $name 1
  set hold [eco_swap_hold]
  set twin [eco_swap_twin $cell]
  set old [eco_swap_apply $cell $twin]
  set after [sta::worst_slack -corner slow -max]
  set now [get_property [lindex [find_timing_paths -to $endpin -path_delay max \
    -group_path_count 1 -endpoint_path_count 1] 0] slack]
  if {$now <= $slack || [eco_swap_hold] < min($hold, $::eco_swap_hold_margin)} {
    eco_swap_undo $cell $old
    puts [format "ECO swap setup: %s to %s undone (%s %.1f to %.1f ps, hold %.1f ps)" \
      $name $twin $endpoint $slack $now [eco_swap_hold]]
    continue
  }
  puts [format "ECO swap setup: %s %s to %s (%.1f ps), %s %.1f to %.1f ps, worst %.1f ps" \
    $name $old $twin $delay $endpoint $slack $now $after]
}

puts "ECO swap: $::eco_swap_count cells given their SLVT twin, $::eco_swap_undone swaps undone"

# 3. STAGE BALANCE
# A decode stage whose worst setup path at SS has more than the balance limit
# (10% of the period, less eco_swap_balance_margin) over the design's worst
# gets area and leakage recovery on its fan-in: LVT cells get their RVT twin,
# most slack first, as long as every path through the cell keeps
# eco_swap_balance_floor. The stages are those of the registers' dNN_ names.
# Run N left d01 and d02 at +117.2 and +134.9 ps against d09 at +2.8 ps.
set ::eco_swap_balance_margin 10.0
set ::eco_swap_balance_floor 40.0

proc eco_swap_slow_twin {cell} {
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

proc eco_swap_cell_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_swap_stages {} {
  set stages {}
  foreach register [all_registers -edge_triggered -cells] {
    if {![regexp {(?:^|\.)d(\d\d)_} [get_full_name $register] -> stage]} {
      continue
    }
    set data [get_pins -quiet [get_full_name $register]/D]
    if {[llength $data] == 0} {
      continue
    }
    dict lappend stages $stage $data
  }
  set slacks {}
  dict for {stage pins} $stages {
    set worst 1e9
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    dict set slacks $stage [list $worst $pins]
  }
  return $slacks
}

proc eco_swap_stage_line {label stages} {
  set parts {}
  foreach stage [lsort [dict keys $stages]] {
    lappend parts [format "d%s %+.1f" $stage [lindex [dict get $stages $stage] 0]]
  }
  puts "ECO balance $label: [join $parts {, }]"
}

set period [get_property [get_clocks clk] period]
set design_worst [sta::worst_slack -corner slow -max]
set balance_target [expr {$design_worst + 0.10 * $period - $::eco_swap_balance_margin}]
set stages [eco_swap_stages]
eco_swap_stage_line before $stages
set candidates {}
dict for {stage figures} $stages {
  lassign $figures slack pins
  if {$slack <= $balance_target} {
    continue
  }
  puts [format "ECO balance: d%s at %+.1f ps, over %+.1f ps" $stage $slack $balance_target]
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $candidates $name] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $cell ref_name]]} {
      continue
    }
    if {[eco_swap_slow_twin $cell] ne ""} {
      dict set candidates $name $cell
    }
  }
}

set ordered {}
dict for {name cell} $candidates {
  lappend ordered [list [eco_swap_cell_slack $cell] $name $cell]
}
set balance_hold [eco_swap_hold]
set balance_swaps 0
set balance_undone 0
foreach entry [lsort -real -decreasing -index 0 $ordered] {
  lassign $entry slack name cell
  # A cell with no timed data path through it is left as it is.
  if {$slack < $::eco_swap_balance_floor + 2.0 || $slack > $period} {
    continue
  }
  set old [get_property $cell ref_name]
  set twin [eco_swap_slow_twin $cell]
  if {![replace_cell $cell $twin]} {
    error "ECO balance: $name could not be made $twin"
  }
  if {[eco_swap_cell_slack $cell] < $::eco_swap_balance_floor} {
    replace_cell $cell $old
    incr balance_undone
    continue
  }
  incr balance_swaps
}
puts [format "ECO balance: %d of %d fan-in cells given their RVT twin, %d undone at the %.0f ps floor" \
  $balance_swaps [dict size $candidates] $balance_undone $::eco_swap_balance_floor]
# After some 3,000 swaps the incremental worst slack read -569.8 ps at SS
# where a full update gives +2.8 ps, so the figures follow a full update.
sta::find_timing -full_update
puts [format "ECO balance: worst setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps" \
  $design_worst [sta::worst_slack -corner slow -max] $balance_hold [eco_swap_hold]]
eco_swap_stage_line after [eco_swap_stages]
eco_swap_report after
orfs_write_db $::env(RESULTS_DIR)/5_4_route_swap.odb
