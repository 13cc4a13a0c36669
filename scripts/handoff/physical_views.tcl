read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ABSTRACT
# Signal pins keep their routed shapes, and each occupied layer becomes one
# obstruction over the block.
set lef_path $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef_path

# The M8 and M9 straps carry only VDD and VSS, so they are given to the top as
# supply pins rather than as obstructions, which would cover the M9 pins too.
# The implant layers are no concern of the top and are dropped as well.
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      dict lappend straps $net_name [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
  }
}
set lef_file [open $lef_path]
set lines [split [read $lef_file] \n]
close $lef_file
set kept {}
set pin ""
set obstruction_layer ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> name]} { set pin $name }
  if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} { set pin "" }
  if {$pin in {VDD VSS} && $line eq "    END"} {
    if {![llength [dict get $straps $pin]]} { error "no M8 strap on $pin" }
    lappend kept "      LAYER M8 ;" {*}[dict get $straps $pin]
  }
  if {[regexp {^  OBS} $line]} { set obstruction_layer "-" }
  if {$obstruction_layer ne ""} {
    if {[regexp {^\s+LAYER (\S+)} $line -> layer]} { set obstruction_layer $layer }
    if {[regexp {^  END} $line]} { set obstruction_layer "" }
    if {$obstruction_layer ni {- M1 M2 M3 M4 M5 M6 M7} && ![regexp {^  END} $line]} continue
  }
  lappend kept $line
}
set lef_file [open $lef_path w]
puts -nonewline $lef_file [join $kept \n]
close $lef_file

# NETLISTS
# Taps, fill and decaps have no signal pin and no logic, so the logical
# netlist leaves them out. The physical one keeps every cell and the supplies.
set physical_only {}
foreach master [lsort -unique [lmap instance [$block getInsts] { [$instance getMaster] getName }]] {
  set signals 0
  foreach terminal [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { lappend physical_only $master }
}
puts "physical-only masters: $physical_only"
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
