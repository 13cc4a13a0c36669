# DIRECT PORT CAPTURES
# A flip-flop that takes a quad or L1 port input with no logic in front needs
# hold delay, because the port's minimum delay is zero from the mean arrival.
# When the same net also feeds logic, the resizer pads the shared net and
# delays the logic's setup path too, or finds no room when another load has
# little setup slack. On run H flt_rsp_ready kept -46 ps of hold at
# u_req.u_output.ready_seen, and flt_req_format took four hold buffers ahead of
# the tile mask. Such flip-flops get a buffer of their own here, so that hold
# repair pads their branch alone.
set split_block [ord::get_db_block]
set split_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set split_count 0

proc split_is_capture { iterm } {
  set master [[$iterm getInst] getMaster]
  expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D"
        && [regexp {^(S?DFF|SDF)} [$master getName]]}
}

foreach bterm [$split_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(flt|l1)_} [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  foreach net $nets {
    set captures {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[split_is_capture $iterm]} {
        lappend captures $iterm
      } else {
        incr others
      }
    }
    if {[llength $captures] == 0 || $others == 0} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $captures {
      lassign [[$iterm getInst] getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
    }
    set name "port_split_$split_count"
    set buffer [odb::dbInst_create $split_block $split_master $name]
    set branch [odb::dbNet_create $split_block "${name}_net"]
    $buffer setLocation [expr {$x / [llength $captures]}] [expr {$y / [llength $captures]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $captures {
      $iterm disconnect
      $iterm connect $branch
    }
    incr split_count
  }
}
puts "Port nets split for flip-flops that capture them directly: $split_count."
