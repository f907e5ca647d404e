# Lane hold repair, one mode and one corner a session, with sign-off's mode and corner settings
#
# The flow's own sessions hold SS and FF together and repair setup only. In such a session the quarter clock's loop
# takes the slow latency at the fast corner too, and scan_en is free, so hold repair there buffered paths that no
# sign-off mode times (the parser inputs against the wrong loop, and every scan enable path).

foreach name {HOLD_DB HOLD_OUT HOLD_MODE HOLD_CORNER HOLD_SDC HOLD_SLACK_MARGIN DONT_USE_CELLS PLATFORM_DIR
              FAST_LIB_FILES SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set libraries [dict get [dict create FF $::env(FAST_LIB_FILES) SS $::env(SLOW_LIB_FILES)] $::env(HOLD_CORNER)]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HOLD_DB)
set_dont_use $::env(DONT_USE_CELLS)

# Wires as in the clock-tree stage
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
set ::env(SIGNOFF_CORNER) $::env(HOLD_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast TT typical} $::env(HOLD_CORNER)]
read_sdc $::env(HOLD_SDC)
estimate_parasitics -placement

proc slacks {when} {
  puts [format "%s: %s %s hold WNS %.1f ps, TNS %.1f ps, setup WNS %.1f ps, %d cells" $when $::env(HOLD_MODE) \
    $::env(HOLD_CORNER) [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max] \
    [llength [[ord::get_db_block] getInsts]]]
}
slacks before
report_checks -path_delay min -group_path_count 3 -digits 1

# Repair
# The func FF session stopped at the default bound of 20% new buffers with -18 ps left (run lane-07), so it may add
# up to 40%.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slacks after
report_checks -path_delay min -group_path_count 3 -digits 1
write_db $::env(HOLD_OUT)
