# Setup repair on the placed top, with the clocks still ideal, then legalization again

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
