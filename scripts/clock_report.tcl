# Clock insertion delay and skew of one level at one corner, against the specification's targets

source [file join [file dirname [info script]] timing_common.tcl]

# Inputs
# With CLOCK_NETLISTS the design is read flat from its netlists, and every copy of each block in CLOCK_BLOCKS is
# linked to its own netlist, so that its registers are sinks. Without it the database is read and the blocks are
# timed by their models.
set netlists [setting CLOCK_NETLISTS none]
if {$netlists eq "none"} {
  set database [setting CLOCK_DB]
  set sources [list $database]
} else {
  set top [setting CLOCK_DESIGN]
  set copy_count [setting CLOCK_COPIES]
  set sources $netlists
}
set constraints [setting CLOCK_SDC]
set corner [setting CLOCK_CORNER]
set wires [setting CLOCK_WIRES]
set libraries [setting CLOCK_LIBS]
set core_clock [setting CLOCK_CORE]
set divided_clocks [setting CLOCK_DIVIDED]
set blocks [setting CLOCK_BLOCKS none]
set core_limit [setting CLOCK_CORE_LIMIT]
set divided_limit [setting CLOCK_DIVIDED_LIMIT]
set skew_limit [setting CLOCK_SKEW_LIMIT]
set extra [setting CLOCK_EXTRA none]
foreach file [concat $sources $constraints $libraries] {
  if {![file readable $file]} { fail "$file is missing" }
}
if {$wires ni {placement global_routing} && ![file readable $wires]} { fail "$wires is missing" }
if {$netlists ne "none" && $wires in {placement global_routing}} { fail "a flat report needs extracted wires, not $wires" }

set failures {}

# Design
foreach library $libraries {
  read_liberty $library
}
if {$netlists eq "none"} {
  read_db $database
  set models $blocks
  set copies {}
} else {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
  set models none
}

# Block copies
# A copy that is missing or left as a black box would drop its registers from every figure.
if {$netlists ne "none"} {
  set copies {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $blocks} { lappend copies [get_full_name $cell] }
  }
  set copies [lsort -dictionary $copies]
  if {[llength $copies] != $copy_count} {
    fail "$top holds [llength $copies] copies of $blocks ([join $copies {, }]), not $copy_count"
  }
  foreach copy $copies {
    if {![get_property [get_cells $copy] is_hierarchical]} { fail "$copy is not linked to its netlist" }
  }
}

# read_spef only warns about a name that it cannot find and goes on without it, so in a flat report every message
# of the reader is a failure.
proc read_wires {} {
  global wires netlists
  if {$netlists eq "none"} {
    read_spef $wires
    return
  }
  sta::redirect_string_begin
  read_spef $wires
  set messages [sta::redirect_string_end]
  set unread [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
  if {[llength $unread]} { fail "[llength $unread] messages in reading $wires, first: [lindex $unread 0]" }
}

# The SDC runs at global level and sets names of its own (lanes, port), so this script's values are put back after it
proc read_constraints {file} {
  set saved {}
  foreach name [info globals] {
    if {![array exists ::$name]} { dict set saved $name [set ::$name] }
  }
  read_sdc $file
  dict for {name value} $saved { set ::$name $value }
}

# Parasitics and constraints
# The SDC is read with sign-off's names for the mode and corner
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF typical TT} $corner]
if {$wires in {placement global_routing}} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -$wires
  read_constraints $constraints
  estimate_parasitics -$wires
  set wire_source "estimated ($wires, the platform's setRC.tcl)"
} else {
  read_wires
  read_constraints $constraints
  read_wires
  set wire_source "extracted ($wires)"

  # A net that the SPEF reaches only in part would give a clock arrival without all of its wire
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} { fail "no parasitic annotation report" }
  if {$partial} {
    set drivers [regexp -all -inline -line {^ \S+} [lindex [regexp -inline {partially unannotated drivers.*} $annotation] 0]]
    lappend failures "$partial drivers have parasitics to only some of their loads in $wires: [join [lmap driver $drivers {string trim $driver}] {, }]"
  }

  # Dummy loads of the tree and unused inputs drive nothing and need no parasitics
  set unannotated 0
  set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1]
  foreach name [lmap line [split $listing "\n"] {string trim $line}] {
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { incr unannotated }
  }
  if {$unannotated} { lappend failures "$unannotated drivers that have loads have no parasitics in $wires" }
}
set_propagated_clock [all_clocks]

# A test case may change the design or the limits here
if {$extra ne "none"} {
  if {![file readable $extra]} { fail "$extra is missing" }
  puts "test case: $extra"
  source $extra
}

set design [current_design]
puts "clock report: $design at corner $corner"
if {$netlists eq "none"} {
  puts "database: $database"
} else {
  puts "netlists: [join $netlists {, }]"
  puts "copies linked flat, their registers sinks: [join $copies { }]"
}
puts "wires: $wire_source"
puts "arrivals: late rising edge at each register clock pin, with the SDC's derates, counted from port $core_clock of $design"

foreach name [concat $core_clock $divided_clocks] {
  if {[llength [get_clocks -quiet $name]] != 1} { fail "the SDC has no clock $name" }
}
set notes {}

# Registers
# The lockup latches carry only shift data and are clocked on the falling edge by design, so they are listed and left
# out. Any falling-edge flop would need its own reading of the arrivals.
set latches [all_registers -level_sensitive]
if {[llength [all_registers -edge_triggered -clock_pins -fall_clock [all_clocks]]]} {
  fail "falling-edge flops are present, and this report reads rising edges only"
}
set latch_names [lmap latch $latches {get_full_name $latch}]
set flop_clock_pins [all_registers -edge_triggered -clock_pins]

# Clock tree
# Without a tree the register clock pins hang on a few nets of thousands of pins, so no net may carry more of them
# than the SDC's fanout limit.
set fanout_limit [sta::max_fanout_check_limit]
if {$fanout_limit eq "" || $fanout_limit <= 0} { fail "the SDC sets no max fanout" }
set net_sinks {}
foreach pin $flop_clock_pins {
  dict incr net_sinks [get_full_name [get_nets -of_objects $pin]]
}
set widest [lindex [lsort -stride 2 -index 1 -integer -decreasing $net_sinks] 1]
if {$widest > $fanout_limit} {
  lappend failures "no clock tree (a clock net reaches $widest register clock pins)"
}

# Tree roots
# Divider flops start the divided trees and are clocked early on purpose, so they are no sinks.
set roots {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
    if {![get_property $pin is_register_clock]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $models} continue
    dict set roots [get_full_name $pin] 1
  }
}

# The registers that hold a divider's next level, and the lane's arming flop ahead of that, are clocked on or beside
# the divider's early tap, so they are part of the root too. They are the divider flops that feed a root, named as
# the dividers are, and the walk goes back through them alone.
set added [dict keys $roots]
while {[llength $added]} {
  set next {}
  foreach root $added {
    set root_pin [get_pins $root]
    foreach data_pin [get_pins -of_objects [get_cells -of_objects $root_pin] -filter "direction==input"] {
      if {[get_property $data_pin is_register_clock]} continue
      foreach pin [get_fanin -to $data_pin -flat -startpoints_only] {
        if {![get_property $pin is_register_clock] || [dict exists $roots [get_full_name $pin]]} continue
        if {![string match *divider* [get_full_name [get_cells -of_objects $pin]]]} continue
        dict set roots [get_full_name $pin] 1
        lappend next [get_full_name $pin]
      }
    }
  }
  set added $next
}

# Sinks by domain
set sinks {}
set block_pins {}
set instance_clock {}
foreach pin $flop_clock_pins {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[dict exists $roots $name]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[get_property $cell ref_name] in $models} {
    foreach clock $clocks { dict lappend block_pins $clock [list $name [get_property $pin arrival_max_rise]] }
    continue
  }
  if {[llength $clocks] != 1} {
    if {[llength $clocks] == 0} { fail "$name has no clock" }
    fail "$name has several clocks: $clocks"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} { fail "$name has no arrival" }
  dict set sinks $name [list [lindex $clocks 0] $arrival]
  dict set instance_clock [get_full_name $cell] $name
}

# Insertion and skew in each domain
set rows {}
foreach clock [concat $core_clock $divided_clocks] {
  set limit [expr {$clock eq $core_clock ? $core_limit : $divided_limit}]
  set times {}
  set earliest ""
  set latest ""
  dict for {name sink} $sinks {
    lassign $sink sink_clock arrival
    if {$sink_clock ne $clock} continue
    lappend times $arrival
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} { set earliest [list $name $arrival] }
    if {$latest eq "" || $arrival > [lindex $latest 1]} { set latest [list $name $arrival] }
  }
  if {![llength $times]} {
    lappend failures "no register is clocked by $clock"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  set insertion_verdict [expr {[lindex $latest 1] > $limit ? "FAIL" : "pass"}]
  set skew_verdict [expr {$skew > $skew_limit ? "FAIL" : "pass"}]
  if {$insertion_verdict eq "FAIL"} {
    lappend failures "$clock insertion [picoseconds [lindex $latest 1]] ps at [lindex $latest 0]"
  }
  if {$skew_verdict eq "FAIL"} {
    lappend failures "$clock skew [picoseconds $skew] ps from [lindex $earliest 0] to [lindex $latest 0]"
  }
  lappend rows [list "$clock insertion" [llength $times] [picoseconds [lindex $earliest 1]] [picoseconds $mean] \
    [picoseconds [lindex $latest 1]] [picoseconds [lindex $latest 1]] $limit $insertion_verdict]
  lappend rows [list "$clock skew" [llength $times] "" "" "" [picoseconds $skew] $skew_limit $skew_verdict]
  lappend notes "$clock: earliest [lindex $earliest 0], latest [lindex $latest 0]"
}

# Block copies as integrated
# A copy's entry is the earliest arrival at the cells behind its clock input, which is the top's branch to the pin
# and a few picoseconds of wire inside. Hierarchical pins carry no arrival of their own.
set copy_rows {}
foreach copy $copies {
  set entries {}
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    if {[get_property $pin direction] ne "input"} continue
    foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
      set arrival [get_property $load arrival_max_rise]
      foreach clock [get_property $load clocks] {
        set clock [get_name $clock]
        if {![dict exists $entries $clock] || $arrival < [lindex [dict get $entries $clock] 1]} {
          dict set entries $clock [list [get_full_name $pin] $arrival]
        }
      }
    }
  }
  foreach clock [concat $core_clock $divided_clocks] {
    set times {}
    dict for {name sink} $sinks {
      if {[lindex $sink 0] eq $clock && [string match $copy/* $name]} { lappend times [lindex $sink 1] }
    }
    if {![llength $times]} continue
    if {![dict exists $entries $clock]} { fail "no clock input of $copy carries $clock" }
    lassign [dict get $entries $clock] entry_pin entry
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    lappend copy_rows [list $copy $clock [file tail $entry_pin] [picoseconds $entry] [llength $times] \
      [picoseconds $earliest] [picoseconds $latest] [picoseconds [expr {$earliest - $entry}]] \
      [picoseconds [expr {$latest - $entry}]]]
  }
}

# Macros among the sinks
set macro_sinks {}
dict for {name sink} $sinks {
  set reference [get_property [get_cells -of_objects [get_pins $name]] ref_name]
  if {[string match *fakeram* $reference]} { dict lappend macro_sinks "$reference [lindex $sink 0]" [lindex $sink 1] }
}
dict for {key times} $macro_sinks {
  lappend notes [format "of which %d %s pins, from %s to %s ps" [llength $times] $key \
    [picoseconds [tcl::mathfunc::min {*}$times]] [picoseconds [tcl::mathfunc::max {*}$times]]]
}
dict for {clock pins} $block_pins {
  set times [lmap pin $pins {lindex $pin 1}]
  lappend notes [format "block pins on %s (%s, not sinks here): %d, arrival from %s to %s ps" $clock $models \
    [llength $times] [picoseconds [tcl::mathfunc::min {*}$times]] [picoseconds [tcl::mathfunc::max {*}$times]]]
}
foreach block $models {
  if {$block eq "none"} continue
  set view [expr {[llength [get_lib_cells -quiet */$block]] ? "its timing view" : "no timing view, so its pins carry no arrival"}]
  lappend notes "block $block read with $view"
}
if {[dict size $roots]} { lappend notes "tree roots, not sinks: [join [dict keys $roots] {, }]" }
if {[llength $latch_names]} { lappend notes "lockup latches, not sinks: [llength $latch_names]" }

# Divided clock brought in from outside
# The lane's quarter clock arrives on qclk with the source latency that the SDC states for the loop through pclk
# and the top's wire, so its figures rest on that latency and not on a measured loop. The loop cannot be shorter
# than its part inside the lane, up to the pclk port, so a latency below that fails.
foreach clock $divided_clocks {
  set source [get_property [get_clocks $clock] sources]
  if {[get_property [get_clocks $clock] is_generated] || [llength [get_ports -quiet [get_full_name $source]]] == 0} continue
  set loop [get_property [sta::get_port_pin [get_ports [get_full_name $source]]] arrival_max_rise]
  lappend notes [format "%s enters on port %s with the SDC's source latency of %s ps, which stands for the loop from %s through the divider, pclk and the top's wire" \
    $clock [get_full_name $source] [picoseconds $loop] $core_clock]
  foreach forwarded [all_clocks] {
    if {![get_property $forwarded is_generated]} continue
    set pin [get_property $forwarded sources]
    if {[llength [get_ports -quiet [get_full_name $pin]]] == 0} continue
    set arrival [expr {[get_property [sta::get_port_pin [get_ports [get_full_name $pin]]] arrival_max_rise] - \
      [get_property [sta::get_port_pin [get_ports $core_clock]] arrival_max_rise]}]
    lappend notes [format "%s leaves on port %s %s ps after %s enters, before the top's wire" [get_name $forwarded] \
      [get_full_name $pin] [picoseconds $arrival] $core_clock]
    lappend rows [list "$clock loop to [get_name $forwarded]" 1 "" "" "" [picoseconds $arrival] \
      [picoseconds $loop] [expr {$arrival > $loop ? "FAIL" : "pass"}]]
    if {$arrival > $loop} {
      lappend failures "the SDC's loop latency for $clock ([picoseconds $loop] ps) is shorter than the lane's own part of it, [get_name $forwarded] at its port ([picoseconds $arrival] ps)"
    }
  }
}

# Cross-ratio pairs
# Every pair of registers joined by a path between the core and a divided domain, traced through the netlist, so
# that no exception can hide one. Pairs through a scan input are timed in this mode too but carry no function, so
# they are listed apart, and clock gate enables are gating checks, not register pairs.
set scan_inputs {SI SE}

proc register_pins {instance_clock pins} {
  set found {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $instance_clock $cell]} { dict set found [dict get $instance_clock $cell] 1 }
  }
  return [dict keys $found]
}

# pair_row: the row of one direction, with launch minus capture arrival over its pairs
proc pair_row {label list judged} {
  global sinks skew_limit failures notes
  set list [lsort -unique $list]
  if {![llength $list]} {
    if {$judged} { lappend failures "no register pair $label" }
    return [list $label 0 "" "" "" "" $skew_limit [expr {$judged ? "FAIL" : "not held"}]]
  }
  set worst ""
  set low ""
  set high ""
  set over 0
  foreach pair $list {
    lassign $pair launch capture
    set skew [expr {[lindex [dict get $sinks $launch] 1] - [lindex [dict get $sinks $capture] 1]}]
    if {$low eq "" || $skew < $low} { set low $skew }
    if {$high eq "" || $skew > $high} { set high $skew }
    if {abs($skew) > $skew_limit} { incr over }
    if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} { set worst [list $skew $launch $capture] }
  }
  set verdict [expr {$judged ? ($over ? "FAIL" : "pass") : "not held"}]
  if {$judged && $over} { lappend failures "$over pairs $label beyond $skew_limit ps" }
  lappend notes "$label: worst [picoseconds [lindex $worst 0]] ps, [lindex $worst 1] to [lindex $worst 2]"
  return [list $label [llength $list] [picoseconds $low] "" [picoseconds $high] [picoseconds [lindex $worst 0]] \
    $skew_limit $verdict]
}

foreach divided $divided_clocks {
  set functional [dict create "$core_clock $divided" {} "$divided $core_clock" {}]
  set scan [dict create "$core_clock $divided" {} "$divided $core_clock" {}]
  set gating 0
  dict for {name sink} $sinks {
    if {[lindex $sink 0] ne $divided} continue
    set cell [get_cells -of_objects [get_pins $name]]
    set data_inputs {}
    set test_inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} continue
      if {[get_property $pin lib_pin_name] in $scan_inputs} {
        lappend test_inputs $pin
      } else {
        lappend data_inputs $pin
      }
    }
    foreach {kind pins} [list functional $data_inputs scan $test_inputs] {
      if {![llength $pins]} continue
      foreach start [register_pins $instance_clock [get_fanin -to $pins -flat -startpoints_only]] {
        if {[lindex [dict get $sinks $start] 0] eq $core_clock} { dict lappend $kind "$core_clock $divided" [list $start $name] }
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
      if {[$end is_top_level_port]} continue
      if {[string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} {
        incr gating
        continue
      }
      set kind [expr {[get_property $end lib_pin_name] in $scan_inputs ? "scan" : "functional"}]
      foreach capture [register_pins $instance_clock [list $end]] {
        if {[lindex [dict get $sinks $capture] 0] eq $core_clock} { dict lappend $kind "$divided $core_clock" [list $name $capture] }
      }
    }
  }
  dict for {direction list} $functional {
    lassign $direction launch_clock capture_clock
    lappend rows [pair_row "$launch_clock to $capture_clock" $list 1]
  }
  dict for {direction list} $scan {
    lassign $direction launch_clock capture_clock
    if {[llength $list]} { lappend rows [pair_row "$launch_clock to $capture_clock, scan inputs" $list 0] }
  }
  lappend notes "clock gate enables reached from $divided registers, not register pairs: $gating"
}

# Table
set format "%-36s %6s %8s %8s %8s %8s %6s  %s"
puts ""
puts [format $format "Item (ps)" Sinks Min Mean Max Figure Limit Verdict]
foreach row $rows {
  puts [format $format {*}$row]
}
if {[llength $copy_rows]} {
  set copy_format "%-10s %-14s %-10s %8s %6s %8s %8s %8s %8s"
  puts ""
  puts [format $copy_format Copy Clock Input Entry Sinks Min Max "Own min" "Own max"]
  foreach row $copy_rows {
    puts [format $copy_format {*}$row]
  }
  puts ""
  puts "Entry is the arrival at the copy's clock input, and Own the copy's tree from there to its registers."
}
puts ""
puts "For a pair row, Min and Max are the least and greatest launch minus capture arrival, and Figure the largest in size."
foreach note $notes { puts "  $note" }
puts ""

# Verdict
set summary {}
foreach row $rows {
  if {[lindex $row 5] ne ""} { lappend summary "[lindex $row 0] [lindex $row 5]" }
}
# Blocks read as models
# Their registers are in no figure above, which the verdict says, so that a pass here is never read as one of the
# block as integrated.
set scope ""
if {$models ne "none"} { set scope " (registers of $design only, those inside $models are not included)" }
if {[llength $failures]} { fail "$design $corner$scope: [join $failures {; }]" }
puts "RESULT PASS: $design $corner$scope: [join $summary {, }] ps"
