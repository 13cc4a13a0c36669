# AREA AND LEAKAGE RECOVERY
# Cells on paths with room to spare are downsized or moved to RVT, on the
# detailed placement, so no cell grows and none needs legalizing. Recovery
# spends slack down to about zero whatever margin it is given, so it runs
# against a setup uncertainty 100 ps above the constraint's. On run G's
# placement this left d01 and d02 at 50.7 and 62.1 ps (183.2 and 125.6 ps
# before), which brings the stage spread within its limit, and moved total
# negative slack from -22 to -66 ps for the tree's repair to take back. With
# both corners loaded it took 304 s on two threads. Run before detailed
# placement, the same step had resized 6,900 cells in 51 minutes on run I
# and was stopped.
estimate_parasitics -placement
set recovery_cells [get_lib_cells */*_ASAP7_75t_R]
unset_dont_use $recovery_cells
set sdc_file [open $::env(TXD_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_clock_uncertainty -setup (\S+)} $sdc_text -> setup_uncertainty]} {
  error "no setup uncertainty in $::env(TXD_SDC)"
}
set_clock_uncertainty -setup [expr {$setup_uncertainty + 100}] [get_clocks clk]
repair_timing -recover_power 100 -verbose
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_dont_use $recovery_cells
report_worst_slack -max
report_tns
global_connect
