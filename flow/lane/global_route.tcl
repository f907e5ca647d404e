# Lane global-route hook

# Setup repair on global-route parasitics
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antenna repair with margin, since the top's wires join the lane's pins on M4 and above
repair_antennas -iterations 5 -ratio_margin 30
