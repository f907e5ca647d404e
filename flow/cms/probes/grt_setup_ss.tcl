# Probe: setup at SS on a database with wires estimated from its global routes, in a session with only the SS corner
# loaded (with both loaded, a divided clock's latency mixes the corners). Prints the WNS and TNS and the worst
# endpoints and paths of each group.
# make cms-probe PROBE_DB=<database> PROBE_SCRIPT=flow/cms/probes/grt_setup_ss.tcl
set probe_corner SS
source [file join [file dirname [info script]] session.tcl]
estimate_parasitics -global_routing
puts [format "SS func setup WNS %.1f ps TNS %.1f ps hold WNS %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1 -group_path_count 3
