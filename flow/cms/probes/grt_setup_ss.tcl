# Probe: setup at SS on a database with wires estimated from its global routes, in a session with only the SS corner
# loaded (with both loaded, a divided clock's latency mixes the corners). Prints the WNS and TNS and the worst
# endpoints and paths of each group.
# make cms-probe PROBE_DB=<database> PROBE_SCRIPT=flow/cms/probes/grt_setup_ss.tcl
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(PROBE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(PROJECT_ROOT)/constraints/lucca_cms.func.sdc
estimate_parasitics -global_routing
puts [format "SS func setup WNS %.1f ps TNS %.1f ps hold WNS %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1 -group_path_count 3
