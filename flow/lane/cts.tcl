# Lane clock tree hook
# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
# SDC_FILE is unset at this stage, hence LANE_SDC.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
