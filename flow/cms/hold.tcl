# Top hold repair after the clock tree, one corner and one mode a session, as sign-off times them
#
# The flow's session after the tree holds SS and FF together, and in it a divided or forwarded clock takes the slow
# corner's latency at the fast corner too, so its hold repair chased misses that a single corner does not show and
# stalled (run cms-04). Here each session loads one corner's views alone (the lane's fast or slow view, the SRAM's
# single one) and one mode's constraints with sign-off's mode and corner settings, and repairs hold on every
# endpoint, ports and lane pins included. The sessions run in turn on one database: func at FF, scan at FF, func at
# SS. A last session at SS mends slew, capacitance and fanout on what hold repair lengthened.
#
# Settings from flow/cms.mk, one session each: HOLD_DB (input), HOLD_OUT (output database), HOLD_MODE (func or
# scan), HOLD_CORNER (FF or SS), HOLD_SDC, HOLD_REPAIR (hold, or design for the last session); from the
# configuration: FAST_LIB_FILES and SLOW_LIB_FILES (each with the SRAM's view and the lane's view of that corner),
# HOLD_SLACK_MARGIN (ps).

foreach name {HOLD_DB HOLD_OUT HOLD_MODE HOLD_CORNER HOLD_SDC HOLD_REPAIR HOLD_SLACK_MARGIN DONT_USE_CELLS PLATFORM_DIR
              FAST_LIB_FILES SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set libraries [dict get [dict create FF $::env(FAST_LIB_FILES) SS $::env(SLOW_LIB_FILES)] $::env(HOLD_CORNER)]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HOLD_DB)
set_dont_use $::env(DONT_USE_CELLS)

# Wires as in the flow's clock-tree stage: the platform's layer RC, and the tree on M5
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
# The slew session reads the functional constraints as the flow does, where scan_en is free, so that
# repair reaches scan_en's tree too. Sign-off holds it in both modes, and repair skips a held net.
if {$::env(HOLD_REPAIR) ne "design"} {
  set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
}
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

# Slew session
# Hold buffers lengthen long data wires, and in run cms-06 206 pins then broke the 200 ps slew limit at SS. Repair
# buffers and resizes only, so hold is read again afterwards.
if {$::env(HOLD_REPAIR) eq "design"} {
  # Counting fanout violations (CheckFanouts) stopped this OpenROAD with a segmentation fault, so fanout is left out
  report_check_types -max_slew -max_capacitance -violators
  repair_design -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  slacks after
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min -group_path_count 3 -digits 1
  write_db $::env(HOLD_OUT)
} else {
  report_checks -path_delay min -group_path_count 3 -digits 1

  # A tenth of the cell count in hold buffers left -49 ps and 2.6 ns of TNS at FF on the probe database of run cms-05
  # (5,882 buffers, +0.8% of area), so the bound is a fifth. Where repair stops on the bound (RSZ-0060), the database
  # goes on with what it has mended, and the stop stands in the log; flow/cms.mk runs the func FF session twice.
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose} message]} {
    puts "hold repair stopped: $message"
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  slacks after
  report_checks -path_delay min -group_path_count 3 -digits 1
  write_db $::env(HOLD_OUT)
}
