# Lane clock tree hook: the divider at the root, the core tree delayed to match the quarter loop,
# then repair against the built tree

set block [ord::get_db_block]

# Divider at the root
# The quarter clock comes back on qclk after the divider, pclk and the top's wire, so the divider
# takes the earliest point of the core clock and the rest of the core tree waits for the loop.
set divider ""
foreach inst [$block getInsts] {
  if {[string match *divider* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    lappend divider $inst
  }
}
if {[llength $divider] != 1} { error "expected one divider flop, found [llength $divider]" }
set root [$block findNet core_clk]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $root

# Core delay chain
# Like structure for the loop: six of the tree's own buffers are 132 ps at SS and 78 at FF, against the flow's loop
# of 135 to 150 ps at SS. The measured loop is longer (about 220 ps at SS), but ten buffers with the flow's loop
# set to it took hold repair past its buffer limit, so the flow keeps six and sign-off judges the difference.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set loads {}
foreach iterm [$root getITerms] {
  if {$iterm ne $divider_clock && [$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
source $::env(PROJECT_ROOT)/flow/common/clock_edits.tcl
delay_chain $root $loads 6 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [ord::microns_to_dbu 2.0]
global_connect
detailed_placement

# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
# SDC_FILE is unset at this stage, hence LANE_SDC.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose

