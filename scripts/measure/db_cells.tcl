set input $::env(MEASURE_INPUT)
set dump_path $::env(MEASURE_DUMP)
set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef [glob $platform/lef/fakeram*.lef] {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(MEASURE_TOP)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  return [format "%.3f\t%.3f\t%.3f\t%.3f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Buffers and inverters pass a register's load on, so loads are counted
# through them to the first other cell or port.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV)} [$master getName]]
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc net_loads {net depth} {
  if {$depth > 32} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [net_sinks $net] {
    set inst [$iterm getInst]
    if {![is_repeater [$inst getMaster]]} {
      incr loads
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr loads [net_loads [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

set dump [open $dump_path w]
puts $dump "input\t$input"

# OUTLINE
if {[file extension $input] eq ".odb"} {
  puts $dump "die\t[microns [$block getDieArea]]"
  puts $dump "core\t[microns [$block getCoreArea]]"
} else {
  puts $dump "die\tnone"
  puts $dump "core\tnone"
}

# CELLS
# Flip-flops also give the fanout and the loads of their outputs, and the nets on
# D and CLK, which a clone shares with its original.
set flop_pattern {^(DFF|SDF|ASYNC_DFF)}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set class [string map {" " _} [$master getType]]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set fanout -
  set loads -
  set inputs -
  if {[regexp $flop_pattern $master_name]} {
    set fanout 0
    set loads 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        incr fanout [llength [net_sinks $net]]
        incr fanout [llength [$net getBTerms]]
        incr loads [net_loads $net 0]
      } elseif {$pin eq "D" || $pin eq "CLK"} {
        lappend inputs "$pin=[$net getName]"
      }
    }
    set inputs [join [lsort $inputs] ,]
  }
  puts $dump [format "cell\t%s\t%s\t%s\t%.4f\t%.4f\t%s\t%s\t%s" \
    [$inst getName] $master_name $class $width $height $fanout $loads $inputs]
}
# REPLICA NETS
# Synthesis may name a replica's flip-flop after the net it feeds, so every net
# named as a replica is followed back through buffers and inverters to its driver.
proc net_driver {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none -]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp $::flop_pattern [$master getName]]} {
      return [list flop [$inst getName]]
    }
    if {![is_repeater $master]} {
      return [list logic [$inst getName]]
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return [list none [$inst getName]]
    }
    set net $next
  }
  return [list none -]
}

foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {_rep[0-9]*($|\[|\.)} [string map {\\ {}} $name]]} {
    continue
  }
  lassign [net_driver $net] kind driver
  puts $dump "net\t$name\t$kind\t$driver"
}

puts $dump "end"
close $dump
