# Placed timing of the top at both corners, with the worst paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_design_area
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1
