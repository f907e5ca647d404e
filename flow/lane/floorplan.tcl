# Lane floorplan hook: scan flops go in before placement sizes anything around them
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
