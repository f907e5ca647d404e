# Placed lane timing at both corners with the lane's own constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "corner %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1
