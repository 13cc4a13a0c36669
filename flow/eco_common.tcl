# Shared by the ECO stage's sessions (flow/eco.tcl, flow/eco_figures.tcl).

proc report_eco_figures { label } {
  foreach corner {slow fast} {
    puts [format "ECO %s %s setup %.1f ps tns %.1f ps hold %.1f ps tns %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts [format "ECO %s slew %d capacitance %d" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
