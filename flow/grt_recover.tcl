# AREA AND LEAKAGE RECOVERY
# The stock recovery step after global routing stops on report_power with
# both corners loaded (STA-0103), so recovery runs here, after the repair and
# with the routes of global routing kept up to date around it.
global_route -start_incremental
repair_timing -recover_power 100 -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
