# SETUP REPAIR
# Runs after repair_design, so that detailed placement legalizes the resized
# and added cells in the next step. TNS repair stops after the worst tenth of
# the violating endpoints, because a full pass over about 1,900 of them ran
# for over an hour and the clock tree step repairs again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -verbose
report_worst_slack -max
report_tns

# Cells from the repairs have no supply nets yet.
global_connect
