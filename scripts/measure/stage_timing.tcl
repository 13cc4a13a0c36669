set database $::env(MEASURE_INPUT)
set report_path $::env(MEASURE_REPORT)
set clock_name $::env(MEASURE_CLOCK)
set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER LIBRARIES
# Every Vt flavour is read, since repair may use any of them.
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
# Clocks are propagated once the tree builder has added its buffers.
set clock_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set clock_tree 1
    break
  }
}
set ::clock_tree_built $clock_tree
read_sdc $::env(MEASURE_SDC)

# PARASITICS
# Layer RC follows the flow's own settings, so that estimated clock wires match its timing.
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
puts $report "clocks [expr {$clock_tree ? {propagated} : {ideal}}]"
puts $report "period $clock_name [format %.3f [get_property [get_clocks $clock_name] period]]"
puts $report "time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"

# STAGES
# A register belongs to the stage whose dNN_ prefix starts its own name or any
# level above it, or else to the stage of the first alias pattern that its name
# matches. Other registers of the decode units are reported together as
# ungrouped. Only the D pins are endpoints, because scan inputs carry shift paths.
set stage_pattern {(?:^|[^A-Za-z0-9])d([0-9][0-9])_}
set stage_aliases $::env(MEASURE_STAGE_ALIASES)
set decode_pattern "(?:^|\\.)(?:[join $::env(MEASURE_DECODE_UNITS) |])\\."
array set stage_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set stage ""
  foreach {match number} [regexp -all -inline $stage_pattern $name] {
    set stage d$number
  }
  set plain [string map {\\ {}} $name]
  if {$stage eq ""} {
    foreach {pattern number} $stage_aliases {
      if {[regexp $pattern $plain]} {
        set stage d$number
        break
      }
    }
  }
  if {$stage eq "" && [regexp $decode_pattern $plain]} {
    set stage ungrouped
  }
  if {$stage ne ""} {
    lappend stage_pins($stage) $pin
  }
}

foreach stage [lsort [array names stage_pins]] {
  set pins $stage_pins($stage)
  set worst ""
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $report "stage $stage registers [llength $pins] unconstrained"
    continue
  }
  set arrival [get_property [lindex [get_property $worst points] end] arrival]
  puts $report [format "stage %s registers %d slack %.3f arrival %.3f endpoint %s startpoint %s" \
    $stage [llength $pins] [get_property $worst slack] $arrival \
    [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
}
puts $report "end"
close $report
