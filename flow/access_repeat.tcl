# The stage table (scripts/flow_times.py) reads the thread count from this line.
puts "Using [ord::thread_count] thread(s)"

# PIN ACCESS REPEATED
# Runs the router's pin access again on the database that detailed routing
# read (5_1_grt.odb), writes every pin's preferred access points to
# ACCESS_REPEAT_OUT (default access_repeat.txt in the objects folder), and
# compares them with the points in ACCESS_REPEAT_AGAINST: by default those
# that the routing left in its database, as flow/eco.tcl recorded them, or
# another repeat's file. Equal points show that the router's pin access
# repeats on the same input at this thread count; the first pins that differ
# are listed. ACCESS_REPEAT_AGAINST=none writes the points and compares
# nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(TXD_ROOT)/flow/eco_common.tcl
set block [ord::get_db_block]
set access_args {}
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
set out [expr { [env_var_exists_and_non_empty ACCESS_REPEAT_OUT] ? $::env(ACCESS_REPEAT_OUT) : "$::env(OBJECTS_DIR)/access_repeat.txt" }]
set against [expr { [env_var_exists_and_non_empty ACCESS_REPEAT_AGAINST] ? $::env(ACCESS_REPEAT_AGAINST) : "$::env(OBJECTS_DIR)/5_2_route_access.txt" }]
puts "Pin access repeated: [eco_access_write $block $out] pins written to $out"
if { $against == "none" } {
  puts "Pin access repeated: compared with nothing"
} else {
  set routed [eco_access_read $against]
  set again [eco_access_points $block]
  set differ {}
  dict for {pin entry} $again {
    if { ![dict exists $routed $pin] || [dict get $routed $pin] != $entry } {
      lappend differ $pin
    }
  }
  puts [format "Pin access repeated: %d pins, %d in %s, %d differ" \
    [dict size $again] [dict size $routed] $against [llength $differ]]
  foreach pin [lrange $differ 0 9] {
    set was [expr { [dict exists $routed $pin] ? [dict get $routed $pin] : "none" }]
    puts "  $pin: before $was, again [dict get $again $pin]"
  }
}

# FIRST PASS REPEATED
# With ACCESS_REPEAT_ROUTE set, the routing's first pass follows on these
# points, with the arguments of the flow's detailed routing; its progress
# lines compare with those of 5_2_route.log. Nothing is written.
if { [env_var_exists_and_non_empty ACCESS_REPEAT_ROUTE] } {
  set route_args [list -verbose 1 -no_pin_access -droute_end_iter 1]
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  log_cmd detailed_route {*}$route_args
}
