# AREA AND LEAKAGE RECOVERY
# Cells in the fan-in of the d01 and d02 registers are downsized or moved to
# RVT, on the detailed placement, so no cell grows and none needs legalizing.
# These two stages alone set the stage spread at placement (d01 +190.6 and
# d02 +137.8 ps on run I, every other stage below +66 ps). Recovery over the
# whole design took 18 minutes on run I, stopped on its own limit of 500
# failed tries (RSZ-0142) and left d01 and d02 where they were, so every
# other cell is held with dont_touch. Recovery also spends slack to about
# zero whatever margin it is given, so it runs against a setup uncertainty
# 100 ps above the constraint's, which holds it back in part. On run I's
# placement this took 78 s on two threads, resized 270 cells and left d01
# and d02 at +10.9 and +67.2 ps, the spread at 73.3 ps.
estimate_parasitics -placement
set recovery_cells [get_lib_cells */*_ASAP7_75t_R]
unset_dont_use $recovery_cells
set sdc_file [open $::env(TXD_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_clock_uncertainty -setup (\S+)} $sdc_text -> setup_uncertainty]} {
  error "no setup uncertainty in $::env(TXD_SDC)"
}
set recovery_ends [get_pins -of_objects [get_cells -hierarchical {u_seq.d01_* u_seq.d02_*}] -filter "direction == input"]
set recovery_free {}
foreach cell [get_fanin -to $recovery_ends -only_cells -flat] {
  dict set recovery_free [get_full_name $cell] 1
}
set recovery_held {}
foreach cell [get_cells *] {
  if {![dict exists $recovery_free [get_full_name $cell]]} {
    lappend recovery_held $cell
  }
}
set_dont_touch $recovery_held
puts "Recovery on [dict size $recovery_free] cells in the fan-in of d01 and d02."
set_clock_uncertainty -setup [expr {$setup_uncertainty + 100}] [get_clocks clk]
repair_timing -recover_power 100 -verbose
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
unset_dont_touch $recovery_held
set_dont_use $recovery_cells
report_worst_slack -max
report_tns
global_connect
