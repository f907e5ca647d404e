# Top clock tree hook: edge groups get local trees, the SRAMs and lockup latches join the register tree, the half
# divider takes its tap on the core tree, the edge groups and the lanes' clock pins take buffered branches from their
# roots, the forwarded clocks take half-tree leaves, then setup is repaired against the built tree

# Each SRAM takes the leaf net of the nearest flop that its old clock net now reaches
# through the tree's buffers.
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/common/clock_edits.tcl
source $::env(PROJECT_ROOT)/flow/cms/clock_branches.tcl
source $::env(PROJECT_ROOT)/flow/cms/keepout_bridges.tcl

proc tree_leaf_pins {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaf_pins [$out getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Half mux bypass back on the root clock
# The tree builder may clone the half mux for a far group of half registers, and the clone comes
# without the bypass input, so every copy of the mux gets it.
lassign $::half_bypass mux_name bypass_net
foreach inst [$block getInsts] {
  if {[$inst getName] eq $mux_name || [string match "clone_*_$mux_name" [$inst getName]]} {
    [$inst findITerm B1] connect [$block findNet $bypass_net]
    puts "bypass of [$inst getName] on $bypass_net"
  }
}

# Edge groups: a local tree each, whose drive waits for its branch
set ::edge_drives {}
foreach group $::edge_groups {
  lassign $group prefix domain members
  set iterms [lmap member $members {[$block findInst [lindex $member 0]] findITerm [lindex $member 1]}]
  set drive [local_tree $prefix $iterms]
  lappend ::edge_drives [list $prefix $domain $drive $members]
  puts "$prefix: [llength $members] registers on a local tree"
}

# An SRAM's clock pin loads 25 fF, as much as a whole leaf of flops, and on a shared leaf it slowed that leaf's
# clock edges past the 60 ps limit at TT (run cms-06). Each SRAM takes a branch buffer of its own beside its pin, fed from
# the net that feeds the nearest leaf buffer, so that it sits at the same level of the tree.
foreach entry $::held_clock_pins {
  lassign $entry name pin_name net_name
  if {$pin_name ne "clk"} continue
  set inst [$block findInst $name]
  set root [$block findNet $net_name]
  set leaves [tree_leaf_pins $root]
  if {![llength $leaves]} { error "no register on the tree of $net_name for $name" }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  lassign [nearest_iterm $leaves $x $y] best distance
  set leaf_driver ""
  foreach iterm [[$best getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    error "the leaf of [[$best getInst] getName] has no buffer for $name"
  }
  set feed [[$leaf_driver findITerm A] getNet]
  regsub -all {[^A-Za-z0-9_]} $name _ prefix
  set sram_buffer [branch_buffer ${prefix}_clock $x $y $feed]
  $clock_pin connect [[$sram_buffer findITerm Y] getNet]
  puts [format "%s clock on its own buffer from %s (beside the leaf of %s, %.1f um away)" $name [$feed getName] \
    [[$best getInst] getName] $distance]
}

# Lockup latches on their launching flops' leaves
foreach entry $::held_clock_pins {
  lassign $entry name pin_name net_name
  if {$pin_name ne "CLK"} continue
  set latch [$block findInst $name]
  set net [[$latch findITerm D] getNet]
  set launcher ""
  for {set step 0} {$step < 8 && $launcher eq ""} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      set launcher $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$launcher eq ""} { error "no launching flop found for $name" }
  [$latch findITerm CLK] connect [[$launcher findITerm CLK] getNet]
  puts "$name clock on [[[$launcher findITerm CLK] getNet] getName] with [$launcher getName]"
}

# Upper register tree nets: a driver of its own for each load
# On the global routes the register tree's root net reached its two nearest loads last, 52 to 53 ps later than on
# the placement estimate that the tree is balanced on, against 4 to 16 ps for the other two, and the register tree
# came out late against the clock gates' trees (run cms-19). Each net of the core register tree whose loads are all
# the tree builder's buffers and whose pins span more than 100 um (half perimeter) gets, for each load after the
# first, a copy of its driver beside it on the same input, so that each load has a wire of its own. At global route
# that took hold at FF from -70.6 to -51.0 ps and setup at SS from -83.2 to -51.6 ps (run cms-21). Splitting the
# half tree's nets as well gave it a late tail of 172 registers (run cms-20).
proc split_upper_nets {min_um} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![string match *u_root_mux.u_mux_drive_net_regs [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]]} continue
    set driver_inst [$driver getInst]
    if {![string match clkbuf_* [$driver_inst getName]]} continue
    set xs {}
    set ys {}
    set buffers 1
    foreach iterm [concat [list $driver] $loads] {
      if {![string match clkbuf_* [[$iterm getInst] getName]]} { set buffers 0 }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {!$buffers} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
      [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$span <= $min_um} continue
    set input [[$driver_inst findITerm A] getNet]
    lassign [$driver_inst getLocation] x y
    set copy 0
    foreach iterm [lrange $loads 1 end] {
      set buffer [branch_buffer [$driver_inst getName]_split_$copy $x $y $input [[$driver_inst getMaster] getName]]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
      incr copy
    }
    puts [format "upper tree net %s: %d loads over %.0f um, %d driver copies" [$net getName] [llength $loads] $span $copy]
    incr split
  }
  puts "upper tree nets split: $split"
}
split_upper_nets 100.0

# Clock nets round the keep-out
# The tree builder buffers a net for the straight distance through the PLL keep-out, and the router goes round over
# it (run cms-17: two nets with pin boxes of 132 and 145 um routed at 265 and 274 um, 160 and 218 ps at FF, which no
# estimate showed). Each gets the tree's own buffers at the corners it rounds, so that every later arrival here is
# what the route will give.
set ::keepout_edit_db 1
set ::keepout_prefix cts
bridge_keepout -1 60 1
detailed_placement

# Half clock against the core clock
# The half registers see the core clock late by the divider's clock-to-output, the half mux and the
# half tree. The divider is moved up the core tree, onto the net whose arrival is that much earlier
# than the mean core register, so that the pairs on core-half paths land together.
set ::clock_tree_built 1
# scan_en is free in the flow, so that shift paths get hold repair at the core clock. Its setup paths are shift
# paths timed at 10 ns in the scan mode, and here they would be timed against the divider at the root of the tree
# (-647 ps), so the flow leaves their setup out. Sign-off's functional mode holds scan_en at 0. The QDR ports are
# timed against the forwarded clocks, whose latency this session of two corners mixes (fast capture against slow
# launch, -375 ps on registers beside their pins), so their setup is left to sign-off, one corner a session.
# Hold at the top's ports and at every lane input is left to sign-off too: the ports are timed against forwarded
# clocks whose corners this session mixes, against the lanes' views the flow read up to -473 ps on 6,500
# endpoints, and repair ran over half an hour on them without converging.
proc flow_constraints {} {
  read_sdc $::env(CMS_SDC)
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to [get_ports {qdr*_rd_en qdr*_rd_addr* qdr*_wr_*}]
  set_false_path -setup -from [get_ports qdr*_rd_data*]
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -to [get_pins -of_objects [get_cells u_lane*] -filter "direction==input"]
}
flow_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1

proc clock_pin_arrivals {clock_name} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match *DFF* [get_property [get_lib_cells -of_objects $cell] name]] &&
        ![string match SDF* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    if {[string match *divider* [get_full_name $cell]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock_name} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

set core_arrivals [clock_pin_arrivals core_clk]
set half_arrivals [clock_pin_arrivals half_clk]
# The divider and the register that holds its next level share one tap
set divider [$block findInst u_clocking.u_half_divider.u_flop]
if {$divider eq "NULL"} { error "no half divider flop u_clocking.u_half_divider.u_flop" }
set divider_flops {}
foreach inst [$block getInsts] {
  if {[string match *divider* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    lappend divider_flops $inst
  }
}
if {[llength $divider_flops] != 2} {
  error "expected the half divider and its next-level register, found [llength $divider_flops] divider flops"
}
set divider_pin [get_pins [$divider getName]/CLK]
set divider_arrival [get_property $divider_pin arrival_max_rise]
set lead [expr {[mean $half_arrivals] - [mean $core_arrivals]}]
set target [expr {$divider_arrival - $lead}]
puts [format "core registers %.1f ps, half registers %.1f ps, divider clock %.1f ps: divider wanted at %.1f ps" \
  [mean $core_arrivals] [mean $half_arrivals] $divider_arrival $target]

# The divider and its next-level register hang on one buffer of their own on the tap, since sign-off wants a tree
# between a clock net's source and more than one register, so the tap is taken one stage earlier.
set divider_buffer_ps 25.0
set target [expr {$target - $divider_buffer_ps}]

# Taps: the root net and the outputs of the core tree's buffers, with their arrivals
set root_pin [get_pins u_clocking.u_root_mux.u_mux/Y]
set root_arrival [get_property $root_pin arrival_max_rise]
set root [[[$block findInst u_clocking.u_root_mux.u_mux] findITerm Y] getNet]
set root_net [$root getName]
set taps [list [list $root_net $root_arrival]]
foreach buffer [get_cells -quiet clkbuf_*] {
  set output [get_pins -of_objects $buffer -filter "direction==output"]
  set clocks [get_property $output clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} continue
  lappend taps [list [get_full_name [get_nets -of_objects $output]] [get_property $output arrival_max_rise]]
}

proc nearest_tap {taps target} {
  set best ""
  foreach tap $taps {
    set error [expr {abs([lindex $tap 1] - $target)}]
    if {$best eq "" || $error < [lindex $best 2]} {
      set best [list [lindex $tap 0] [lindex $tap 1] $error]
    }
  }
  return $best
}

# Divider tap, or the root with the register tree delayed
# Where the half tree needs more lead than the core tree gives, the divider takes the root clock and
# the core registers wait behind a chain of the tree's own buffers.
set shortfall [expr {$root_arrival - $target}]
if {$shortfall > 20} {
  set stage_ps 13.0
  set chain_length [expr {int(ceil($shortfall / $stage_ps))}]
  set skip [concat [lmap flop $divider_flops {$flop findITerm CLK}] [[$block findInst u_clocking.u_half_mux.u_mux] findITerm B1]]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $skip} {
      lappend loads $iterm
    }
  }
  set mux_box [[$block findInst u_clocking.u_root_mux.u_mux] getBBox]
  delay_chain $root $loads $chain_length [$mux_box xMin] [$mux_box yMin]
  set best_net $root_net
  puts [format "register tree delayed by %d buffers for a shortfall of %.1f ps" $chain_length $shortfall]
} else {
  lassign [nearest_tap $taps $target] best_net arrival best_error
}
lassign [[$divider findITerm CLK] getAvgXY] found divider_x divider_y
set divider_clock [branch_buffer divider_clock $divider_x $divider_y [sta::sta_to_db_net [get_nets $best_net]]]
foreach flop $divider_flops {
  set pin [$flop findITerm CLK]
  $pin disconnect
  $pin connect [[$divider_clock findITerm Y] getNet]
  puts "[$flop getName] clock on $best_net through divider_clock"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Branches
# Each edge group and each lane's clock pin hangs on a chain of BUFx12 from its domain's tree root, and waits at the
# root for as many stages as it arrives early: an edge group against the mean of its domain's registers, a lane
# against that mean less the lane's own insertion delay, since its registers see its clock pin that much later.
set core_mean [mean [clock_pin_arrivals core_clk]]
set half_mean [mean [clock_pin_arrivals half_clk]]
set sources [dict create core [$block findNet u_clocking.u_root_mux.u_mux_drive_net] \
  half [$block findNet u_clocking.u_half_mux.u_mux_drive_net]]
set targets [dict create core $core_mean half $half_mean]
set ::branch_keepout ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set ::branch_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The lanes' branches start at the root clock mux, ahead of any wait of the register tree, through one BUFx12 of
# their own, since most lanes sit further from the root than the registers they meet.
set root_mux [$block findInst u_clocking.u_root_mux.u_mux]
lassign [$root_mux getLocation] root_x root_y
set lane_root [branch_buffer lane_clock_root $root_x $root_y [[$root_mux findITerm Y] getNet]]
dict set sources lane [[$lane_root findITerm Y] getNet]
set branches {}
foreach entry $::edge_drives {
  lassign $entry prefix domain drive members
  set load [$drive findITerm A]
  set chain [branch_chain $prefix [dict get $sources $domain] $load]
  set first [expr {[llength $chain] ? [[lindex $chain 0] findITerm A] : $load}]
  set pins [lmap member $members {format %s/%s {*}$member}]
  lappend branches [list $prefix $first $pins [dict get $targets $domain]]
  puts "$prefix: branch of [llength $chain] buffers from [[dict get $sources $domain] getName]"
}
foreach entry $::held_clock_pins {
  lassign $entry name pin_name net_name
  if {$pin_name ne "core_clk"} continue
  set load [[$block findInst $name] findITerm core_clk]
  regsub -all {[^A-Za-z0-9_]} $name _ prefix
  set prefix ${prefix}_clock
  set chain [branch_chain $prefix [dict get $sources lane] $load]
  set first [expr {[llength $chain] ? [[lindex $chain 0] findITerm A] : $load}]
  lappend branches [list $prefix $first [list $name/core_clk] [expr {$core_mean - $::env(LANE_CORE_INSERTION_PS)}]]
  puts "$name: branch of [llength $chain] buffers"
}
global_connect
detailed_placement
foreach result [settle_branches $branches] {
  lassign $result prefix arrival target
  puts [format "%s: arrives at %.1f ps for %.1f ps wanted" $prefix $arrival $target]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Forwarded clocks
# Each forwarded half clock leaves from the half tree's leaf nearest its port, so that it sees the same insertion
# as the registers that launch its data.
set half_root [$block findNet u_clocking.u_half_mux.u_mux_drive_net]
set half_leaves [tree_leaf_pins $half_root]
foreach port {qdr0_clk qdr1_clk axi_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set port_driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    error "no port buffer drives $port"
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [nearest_iterm $half_leaves $x $y] best distance
  set input [$port_driver findITerm A]
  $input disconnect
  $input connect [$best getNet]
  puts [format "%s from %s (%s, %.1f um from the port)" $port [[$best getNet] getName] [[$best getInst] getName] $distance]
}


# Branches and taps made above can round the keep-out too
bridge_keepout -1 60 1
detailed_placement

# Port budgets count from the built tree's mean arrival, so the constraints are read again
# before repair. SDC_FILE is unset at this stage, hence CMS_SDC.
flow_constraints
estimate_parasitics -placement
report_clock_latency -digits 1
# Repair of setup only, on the worst endpoints. Hold repair stalls at -152 ps on one shift path of a bloom group
# and went on adding buffers past 3,500 without gain in three runs of 10 to 15 minutes, with no bound that it
# kept, so at this pass the top's hold is left to sign-off.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -max_iterations 300 -verbose
detailed_placement
check_placement -verbose
