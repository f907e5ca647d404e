# Lane clock tree hook: the dividers at the root, the loop to pclk in fast cells, a shallow quarter tree, then setup
# repair against the built tree

source $::env(PROJECT_ROOT)/flow/common/clock_edits.tcl
set block [ord::get_db_block]
set root [$block findNet core_clk]

# Dividers at the root
# The quarter clock comes back on qclk after the divider, pclk and the top's wire, so the divider flop and any register
# that holds its next state take the core clock at the pin, ahead of the core tree.
set dividers {}
foreach inst [$block getInsts] {
  if {[string match *divider* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend dividers $inst
  }
}
if {![llength $dividers]} { utl::error FLW 931 "no divider register found" }
# They hang on one buffer at the pin, since sign-off wants a tree between a clock port and more than one register.
# The loop below then moves the divider itself back onto core_clk, with the other clock inputs of the loop cells, so
# the divider takes the pin's edge and its next-level register one buffer later.
set divider_pins {}
foreach divider $dividers {
  set clock_pin [$divider findITerm CLK]
  if {$clock_pin eq "NULL"} { utl::error FLW 932 "divider [$divider getName] has no CLK pin" }
  lappend divider_pins $clock_pin
}
set core_pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
buffer_loads $root $divider_pins BUFx12_ASAP7_75t_SL divider_clock [$core_pin_box xMin] \
  [expr {[$core_pin_box yMax] + [ord::microns_to_dbu 1.0]}]
utl::info FLW 933 "dividers on core_clk through divider_clock: [join [lmap divider $dividers {$divider getName}] {, }]"

# Loop to pclk
# The cells from the divider to pclk are the lane's part of the quarter clock's source latency: SLVT of the same
# drive, a stronger port buffer, and all of them in one column between core_clk and pclk.
set pclk_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set loop_cells {}
set net [[$block findBTerm pclk] getNet]
while {[set driver [$net getFirstOutput]] ne "NULL" && [$driver getInst] ni $dividers} {
  set inst [$driver getInst]
  lappend loop_cells $inst
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set net [[lindex $inputs 0] getNet]
  foreach iterm $inputs {
    set source [[$iterm getNet] getFirstOutput]
    if {$source ne "NULL" && [$source getInst] in $dividers} { set net [$iterm getNet] }
  }
}
if {$driver eq "NULL"} { utl::error FLW 934 "pclk: no path back to a divider" }
lappend loop_cells [$driver getInst]

# In scan shift the mux passes the core clock to pclk, so its bypass input joins the dividers at the root
foreach inst $loop_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $root || [$net getSigType] ne "CLOCK"} continue
    set source [$net getFirstOutput]
    if {$source ne "NULL" && ([$source getInst] in $dividers || [$source getInst] in $loop_cells)} continue
    $iterm disconnect
    $iterm connect $root
    utl::info FLW 938 "[$inst getName]/[[$iterm getMTerm] getName] moved to core_clk"
  }
}

set height [ord::microns_to_dbu 1.5]
foreach inst [lreverse $loop_cells] {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set fast BUFx4f_ASAP7_75t_SL
  } else {
    regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL} fast
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$fast] 0]
  $inst setLocation [$pclk_box xMin] $height
  $inst setPlacementStatus PLACED
  set height [expr {$height + [ord::microns_to_dbu 2.0]}]
}
utl::info FLW 935 "loop to pclk: [join [lmap inst [lreverse $loop_cells] {$inst getName}] {, }]"

# Quarter tree
# The tree builder's quarter tree is taken out. Each quarter clock gate, and a buffer standing in for one for the
# ungated registers, sits behind one root buffer at qclk and drives leaf buffers of twenty registers each, three
# stages in all.
set quarter [$block findNet qclk]
set removed [flatten_tree $quarter]
set qclk_box [[lindex [[$block findBTerm qclk] getBPins] 0] getBBox]
set gates {}
set registers {}
foreach iterm [$quarter getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend registers $iterm
  }
}
if {![llength $gates]} { utl::error FLW 936 "qclk drives no clock gate" }

set leaf 0
set branches {}
foreach gate $gates {
  replace_cell [get_cells [$gate getName]] [lindex [get_lib_cells */ICGx4_ASAP7_75t_L] 0]
  set gated [[$gate findITerm GCLK] getNet]
  incr removed [flatten_tree $gated]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach group [location_groups $sinks 20] {
    buffer_loads $gated $group BUFx12_ASAP7_75t_L quarter_leaf_$leaf
    incr leaf
  }
  lappend branches [$gate findITerm CLK]
}
if {[llength $registers]} {
  set ungated [[buffer_loads $quarter $registers BUFx12_ASAP7_75t_L quarter_ungated] getInst]
  set ungated_net [[$ungated findITerm Y] getNet]
  foreach group [location_groups $registers 20] {
    buffer_loads $ungated_net $group BUFx12_ASAP7_75t_L quarter_leaf_$leaf
    incr leaf
  }
  lappend branches [$ungated findITerm A]
}
buffer_loads $quarter $branches BUFx16f_ASAP7_75t_L quarter_root [$qclk_box xMin] \
  [expr {[$qclk_box yMin] - [ord::microns_to_dbu 1.5]}]
utl::info FLW 937 "quarter tree: $removed buffers of the tree builder removed, [llength $gates] clock gates,\
  [llength $registers] ungated registers, $leaf leaf buffers"

global_connect
detailed_placement

# Setup repair
# Port budgets count from the built tree's mean arrival, so the constraints are read again first. SDC_FILE is unset
# at this stage, hence LANE_SDC. Hold is repaired afterwards, one mode and corner a session.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1
repair_timing_helper -setup
detailed_placement
check_placement -verbose
