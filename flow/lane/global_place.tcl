# Lane global placement hook: two chains by location
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
