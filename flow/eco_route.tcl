# The stage table (scripts/flow_times.py) reads the thread count from this line.
puts "Using [ord::thread_count] thread(s)"

# ECO ROUTING
# In a session of its own, with the database that flow/eco.tcl wrote after
# its repair, legalization and incremental global routing. The router keeps
# every net that still has its wires through its first three passes (its
# incremental mode) and lays the destroyed ones anew from the guides; it
# still runs a first pass over the whole block, and on run M that first pass
# took about 26 minutes, as long as the full route's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_placed.odb 5_1_grt.sdc
source $::env(TXD_ROOT)/flow/eco_common.tcl
set block [ord::get_db_block]

# PIN ACCESS
# The router's pin access runs here, before the routing, which then takes its
# points as they stand (-no_pin_access), so that the check below sees the
# points that the router uses. A net that keeps its wires but has a pin whose
# cell moved or whose preferred access point moved loses its wires and is
# laid anew from its guides (flow/eco_common.tcl). The check then stops the
# stage with the pins' names before routing, rather than the router an hour
# into it.
# RELAY
# With ECO_ROUTE_RELAY=all the routing keeps no wire at all: every signal net
# is laid anew from the ECO's global routing guides, as in the first detailed
# routing. The make rule runs this when the routing with kept wires (the
# default, ECO_ROUTE_RELAY=changed) stopped with DRT-1231 all the same: the
# checks below follow the router's rule as its source reads, and the relay
# is the way on if a case that they do not know turns up.
set relay [expr { [info exists ::env(ECO_ROUTE_RELAY)] ? $::env(ECO_ROUTE_RELAY) : "changed" }]
if { $relay ni {changed all} } {
  error "ECO_ROUTE_RELAY must be changed or all, not $relay"
}
if { $relay == "all" } {
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "ECO relay: wires of all $count routed signal nets destroyed, every net laid anew from its guides"
}

set access_args {}
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
set access_old [eco_access_read $::env(OBJECTS_DIR)/5_2_route_access.txt]
set access_new [eco_access_points $block]
lassign [eco_access_problems $block $access_old $access_new] stale missing
set access_nets [dict create]
set report [open $::env(REPORTS_DIR)/5_2_route_eco_access.rpt w]
puts $report "# pin, net, recorded on the routed database (place, points), after the ECO's pin access"
foreach problem [concat $stale $missing] {
  puts $report [join $problem "\t"]
}
close $report
foreach problem $stale {
  dict set access_nets [lindex $problem 1] 1
}
foreach name [dict keys $access_nets] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts [format "ECO pin access: %d pins on kept wires with a moved cell or point, their %d nets laid anew; %d pins to route without a point" \
  [llength $stale] [dict size $access_nets] [llength $missing]]

# A kept wire that touches a pin in a region of the router's first passes
# that holds none of the pin's access points loses its net's wires too
# (eco_access_regions in flow/eco_common.tcl, which reads every point of
# the pin's class), listed in the same report.
set regions [eco_access_regions $block]
set region_nets [dict create]
set report [open $::env(REPORTS_DIR)/5_2_route_eco_access.rpt a]
puts $report "# pin, net, wire point touching it, its class's access points, region grid offset without one of them"
foreach problem $regions {
  puts $report [join $problem "\t"]
  dict set region_nets [lindex $problem 1] 1
}
close $report
foreach name [dict keys $region_nets] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts [format "ECO pin access: %d pins touched by a kept wire in a first-pass region without any of their points, their %d nets laid anew" \
  [llength $regions] [dict size $region_nets]]
eco_access_check $block $access_old $access_new

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1 -no_pin_access]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
log_cmd detailed_route {*}$route_args

check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco_antennas.log
if { ![design_is_routed] } {
  error "ECO left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
