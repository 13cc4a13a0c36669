# The standard cells' own warnings about their output pin groups say nothing
# of the block, and every search between the asynchronous clocks repeats that
# they have no common period.
suppress_message STA 1212
suppress_message STA 1010

# LIBRARIES, DATABASE AND PARASITICS
foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
proc is_port {pin} { $pin is_top_level_port }

# The SRAM views are typical only, so a figure set by an SRAM pin is an estimate.
proc on_sram {pin} {
  if {[is_port $pin]} { return 0 }
  string match fakeram* [[[$pin instance] cell] name]
}

# Worst value of each arc kind over the paths of one port, by the clock's port
proc record {port kind clock value sram} {
  set key [list $port $kind [get_full_name [lindex [get_property $clock sources] 0]]]
  if {![info exists ::found($key)] || $value > [lindex $::found($key) 0]} { set ::found($key) [list $value $sram] }
}

array set ::found {}

# INPUT CHECKS
# An arc is the data delay from the pin, less the capture clock's latency,
# plus the register's own check, as a Liberty setup or hold value counts it.
# A reset path bounded by set_max_delay counts as a setup arc too, as the
# model writer takes it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach {side kind} {max setup min hold} {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      if {[$end target_clk] eq "NULL"} continue
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      if {$side eq "max"} {
        set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
      } else {
        set value [expr {[$end target_clk_delay] - $delay + [$end margin]}]
      }
      record $name $kind [$end target_clk] $value [on_sram [$end pin]]
    }
  }
}

# CLOCK TO OUTPUT
# Only paths launched by a register count. Paths from inputs through logic to
# outputs are combinational arcs of the model.
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach {side kind} {max clock_to_output min clock_to_output_min} {
    foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
      set start [[$end path] start_path]
      if {[is_port [$start pin]]} continue
      set launch [get_property $end startpoint_clock]
      if {$launch eq "" || $launch eq "NULL"} continue
      # Every register of the block launches on the rising edge.
      set value [expr {[$end data_arrival_time] - [$launch time rise]}]
      if {$side eq "min"} { set value [expr {-$value}] }
      record $name $kind $launch $value [on_sram [$start pin]]
    }
  }
}

# TABLE
set lines [list [join {port kind clock value_ps sram} \t]]
foreach key [lsort [array names ::found]] {
  lassign $key port_name kind clock_port
  lassign $::found($key) value sram
  if {$kind eq "clock_to_output_min"} { set value [expr {-$value}] }
  lappend lines [join [list $port_name $kind $clock_port [ps $value] $sram] \t]
}
set flat_file [open $::env(HANDOFF_FLAT) w]
puts $flat_file [join $lines \n]
close $flat_file
