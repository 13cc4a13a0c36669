# SETUP REPAIR
# Runs on the placed netlist after repair_design, so that detailed placement
# legalizes the resized and added cells in the next step.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
global_connect
