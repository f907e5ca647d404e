# Hold repair after the clock tree, one corner and one mode a session, as sign-off times them
#
# The flow's session after the tree holds SS and FF together. In it a divided or forwarded clock takes the slow
# corner's latency at the fast corner too, and scan_en is free, so hold repair there chased misses that a single
# corner does not show and buffered paths that no sign-off mode times (runs cms-04 and lane-06). Here each session
# loads one corner's views alone (at the top with the lane's view and the SRAM's single one of that corner) and one
# mode's constraints with sign-off's mode and corner settings, and repairs hold on every endpoint. flow/lane.mk and
# flow/cms.mk run the sessions in turn on one database; the top ends with a session at SS that mends slew and
# capacitance on what hold repair lengthened.
#
# Settings from the level's make file, one session each: HOLD_DB (input), HOLD_OUT (output database), HOLD_MODE
# (func or scan), HOLD_CORNER (FF or SS), HOLD_SDC, HOLD_REPAIR (hold, or design for the slew session),
# HOLD_BUFFER_PERCENT (the bound on new buffers); from the configuration: FAST_LIB_FILES and SLOW_LIB_FILES,
# HOLD_SLACK_MARGIN (ps).

foreach name {HOLD_DB HOLD_OUT HOLD_MODE HOLD_CORNER HOLD_SDC HOLD_REPAIR HOLD_BUFFER_PERCENT HOLD_SLACK_MARGIN
              DONT_USE_CELLS PLATFORM_DIR FAST_LIB_FILES SLOW_LIB_FILES} {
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
# In scan the clock gates' test enable (scan_en) is held at 1, and OpenSTA then passes no edge through the ICG, so
# the registers behind the gates would go untimed here while sign-off times them (194 hold misses in scan at FF, run
# cms-08). scan_en is left free instead, which times the shift and the capture paths together.
if {$::env(HOLD_MODE) eq "scan" && $::env(HOLD_REPAIR) ne "design"} {
  unset_case_analysis [get_ports scan_en]
}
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

  # Where repair stops on its bound (RSZ-0060), the database goes on with what it has mended, and the stop stands in
  # the log
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
      -verbose} message]} {
    puts "hold repair stopped: $message"
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  slacks after
  report_checks -path_delay min -group_path_count 3 -digits 1
  write_db $::env(HOLD_OUT)
}
