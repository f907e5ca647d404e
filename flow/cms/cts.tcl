# Top clock tree hook: the SRAMs join the register tree, then repair against the built tree

# Each SRAM takes the leaf net of the nearest flop that its old clock net now reaches
# through the tree's buffers.
set block [ord::get_db_block]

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

foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set root [$block findNet $net_name]
  set leaves [tree_leaf_pins $root]
  if {![llength $leaves]} { error "no register on the tree of $net_name for $name" }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  connect_pin [get_nets [[$best getNet] getName]] [get_pins $name/clk]
  puts [format "%s clock on %s (%s, %.1f um away)" $name [[$best getNet] getName] [[$best getInst] getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Half clock against the core clock
# The half registers see the core clock late by the divider's clock-to-output, the half mux and the
# half tree. The divider is moved up the core tree, onto the net whose arrival is that much earlier
# than the mean core register, so that the pairs on core-half paths land together.
set ::clock_tree_built 1
read_sdc $::env(CMS_SDC)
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
set divider ""
foreach inst [$block getInsts] {
  if {[string match *divider* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    lappend divider $inst
  }
}
if {[llength $divider] != 1} { error "expected one divider flop, found [llength $divider]" }
set divider_pin [get_pins [$divider getName]/CLK]
set divider_arrival [get_property $divider_pin arrival_max_rise]
set lead [expr {[mean $half_arrivals] - [mean $core_arrivals]}]
set target [expr {$divider_arrival - $lead}]
puts [format "core registers %.1f ps, half registers %.1f ps, divider clock %.1f ps: divider wanted at %.1f ps" \
  [mean $core_arrivals] [mean $half_arrivals] $divider_arrival $target]

# Candidate taps: the outputs of the core tree's buffers and the root net
set root_net [[[$divider findITerm CLK] getNet] getName]
set best_net ""
set best_error 0
foreach buffer [get_cells -quiet clkbuf_*] {
  set output [get_pins -of_objects $buffer -filter "direction==output"]
  set clocks [get_property $output clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} continue
  set error [expr {abs([get_property $output arrival_max_rise] - $target)}]
  if {$best_net eq "" || $error < $best_error} {
    set best_net [get_full_name [get_nets -of_objects $output]]
    set best_error $error
  }
}
if {$best_net eq ""} { error "no core clock buffer found for the divider's tap" }
disconnect_pin [get_nets -of_objects $divider_pin] $divider_pin
connect_pin [get_nets $best_net] $divider_pin
puts [format "divider clock moved from %s to %s, %.1f ps from the wanted arrival" $root_net $best_net $best_error]
detailed_placement

# Port budgets count from the built tree's mean arrival, so the constraints are read again
# before repair. SDC_FILE is unset at this stage, hence CMS_SDC.
read_sdc $::env(CMS_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
