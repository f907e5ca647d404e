# Scan enable tree
# scan_en is under case analysis in both modes, so repair_design leaves it alone. Buffers of twenty loads, two levels
# of them and one at the pin, keep its slew within the limit at every SE pin, clock gate and divider input.
source $::env(PROJECT_ROOT)/flow/common/clock_edits.tcl

set block [ord::get_db_block]
set enable [$block findNet scan_en]
set loads [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {![llength $loads]} { utl::error FLW 941 "scan enable: scan_en has no loads" }
set sink_count [llength $loads]

set level 0
while {[llength $loads] > 20} {
  set index 0
  set inputs {}
  foreach group [location_groups $loads 20] {
    lappend inputs [buffer_loads $enable $group BUFx4f_ASAP7_75t_L scan_enable_${level}_$index]
    incr index
  }
  set loads $inputs
  incr level
}

set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
buffer_loads $enable $loads BUFx8_ASAP7_75t_L scan_enable_root [$pin_box xMin] [ord::microns_to_dbu 1.5]
utl::info FLW 942 "scan enable: $sink_count loads behind [expr {$level + 1}] levels of buffers"
global_connect
detailed_placement
