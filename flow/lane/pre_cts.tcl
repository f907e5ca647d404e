# Lane clock tree set-up
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and M6, whose resistance is about 19 and 12.
set_wire_rc -clock -layer M5

source $::env(PROJECT_ROOT)/flow/lane/scan_enable.tcl
