# Probe: hold at FF on a database with wires estimated from its global routes, with only the FF corner loaded.
# Prints the WNS and TNS, the worst endpoints and paths of each group, and the missing endpoints counted by the top
# module of their start and end points.
# make cms-probe PROBE_DB=<database> PROBE_SCRIPT=flow/cms/probes/grt_hold_ff.tcl
set probe_corner FF
source [file join [file dirname [info script]] session.tcl]
estimate_parasitics -global_routing
puts [format "FF func hold WNS %.1f ps TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay min -group_path_count 15 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -digits 1 -group_path_count 2 -fields {fanout cap slew}
# endpoints by kind
set counts [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set ep [get_full_name [get_property $path endpoint]]
  set sp [get_full_name [get_property $path startpoint]]
  regsub {\[.*} $ep {} epk; regsub {\..*} $epk {} epk
  regsub {\[.*} $sp {} spk; regsub {\..*} $spk {} spk
  dict incr counts "$spk -> $epk"
}
foreach k [lsort [dict keys $counts]] { puts "hold miss $k: [dict get $counts $k]" }
