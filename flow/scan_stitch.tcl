# SCAN CHAIN STITCHING
# Chains 0 to 6 take the clk flip-flops and chain 7 the ring_clk ones. Each
# clk chain owns a column of the core, ordered like its scan_in pin along the
# south edge. A chain runs north through the west half of its column and back
# south through the east half, so it starts and ends near its pins. SDFH has
# QN only, so every chain inverts its data.
set block [ord::get_db_block]
set core_chains 7
set ring_chain 7

proc ::scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a clock pin traces back to, through buffers, inverters and
# clock gates.
proc ::scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [::scan_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc ::scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# North through the west half of the flip-flops, south through the east half.
proc ::scan_order {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[::scan_center $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $north $south] {lindex $entry 0}]
}

# A net from the flip-flop's QN, made if the output drives nothing yet.
proc ::scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $output connect $net
  }
  return $net
}

# The net that feeds the chain from a scan_in port, after its input buffer if
# placement added one.
proc ::scan_input_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The scan_out port is tied low in the RTL. Its tie or output buffer now
# takes the last QN of the chain.
proc ::scan_connect_output {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [::scan_net_driver $port_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$driver ne "" && [llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $port_net
  }
}

# DOMAINS
set domain_insts [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [::scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_insts $port]} {
    utl::error FLW 911 "[$inst getName] is clocked from '$port', which has no scan chain."
  }
  dict lappend domain_insts $port $inst
}

# CHAINS
# clk flip-flops split into columns of equal count from west to east.
set core_insts [lsort -integer -index 1 [lmap inst [dict get $domain_insts clk] {
  list $inst [lindex [::scan_center $inst] 0]
}]]
set count [llength $core_insts]
set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend pins [list $chain [$pin xMin]]
}
set column 0
set chains [dict create]
foreach entry [lsort -integer -index 1 $pins] {
  set chain [lindex $entry 0]
  set first [expr {$count * $column / $core_chains}]
  set last [expr {$count * ($column + 1) / $core_chains - 1}]
  dict set chains $chain [::scan_order [lmap item [lrange $core_insts $first $last] {lindex $item 0}]]
  incr column
}
dict set chains $ring_chain [::scan_order [dict get $domain_insts ring_clk]]

# A chain must not end on a synchronizer's first stage, whose input is
# asynchronous. The last flip-flop that is no such stage moves to the end.
dict for {chain insts} $chains {
  for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $insts $index] getName]]} {
      break
    }
  }
  if {$index >= 0} {
    set tail [lindex $insts $index]
    dict set chains $chain [concat [lreplace $insts $index $index] [list $tail]]
  }
}

# STITCHING
dict for {chain insts} $chains {
  set net [::scan_input_net $block "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [::scan_output_net $block $inst]
  }
  ::scan_connect_output $block "scan_out\[$chain\]" $net
  utl::info FLW 912 "Scan chain $chain: [llength $insts] flip-flops, last [[lindex $insts end] getName]."
}

# PORT BUFFERS
# buffer_ports ran at the start of global placement, when the scan_in ports
# had no load and the scan_out ports were tied low, so the scan ports that it
# left out are buffered here, at their pins. The stitching above edited the
# database directly, so parasitics are estimated again first, or insert_buffer
# stops with EST-0104.
estimate_parasitics -placement
proc ::scan_port_buffered {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    return 0
  }
  set iterm [lindex $iterms 0]
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    return 0
  }
  if {[$bterm getIoType] eq "INPUT"} {
    return [$iterm isInputSignal]
  }
  return [$iterm isOutputSignal]
}

set dbu [$block getDbUnitsPerMicron]
set buffered 0
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $name]
    if {[::scan_port_buffered $bterm]} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer_name "scan_port_buffer_[string map {\[ _ \] {}} $name]_"
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -location $location -buffer_name $buffer_name
    } else {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports $name] \
        -location $location -buffer_name $buffer_name
    }
    incr buffered
  }
}
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && ![::scan_port_buffered $bterm]} {
    lappend unbuffered [$bterm getName]
  }
}
utl::info FLW 913 "Scan port buffers: $buffered inserted, [llength $unbuffered] scan ports without one."
if {[llength $unbuffered] > 0} {
  utl::error FLW 914 "Scan ports without a buffer: $unbuffered"
}

# SUPPLY PINS
# Buffers that timing-driven placement added have no supply nets yet.
global_connect
