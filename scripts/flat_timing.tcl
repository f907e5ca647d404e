# Flat timing in sta of the top with every lane copy's netlist, or of the lane alone, one mode and corner a session

source [file join [file dirname [info script]] timing_common.tcl]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

# A dict as a JSON object; keys ending in _ps or _count hold numbers, keys ending in _list hold lists of dicts
proc json_object {values} {
  set fields {}
  dict for {key value} $values {
    if {[string match *_list $key]} {
      set items [lmap item $value {json_object $item}]
      lappend fields "[json_string $key]: \[[join $items {, }]\]"
    } elseif {[string match *_ps $key] || [string match *_count $key]} {
      lappend fields "[json_string $key]: [expr {$value eq "" ? "null" : $value}]"
    } else {
      lappend fields "[json_string $key]: [json_string $value]"
    }
  }
  return "{[join $fields {, }]}"
}

# file_record: path, size and time of an input, which name the run's database
proc file_record {path} {
  return [dict create path $path size_count [file size $path] \
    modified [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}

# Inputs
set level [setting FLAT_LEVEL]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set libraries [setting FLAT_LIBS]
set lane_netlist [setting FLAT_LANE_NETLIST]
set lane_spef [setting FLAT_LANE_SPEF]
set constraints [setting FLAT_SDC]
set output [setting FLAT_OUT]
set commit [setting FLAT_COMMIT]
set crossings [setting FLAT_CROSSINGS]
set path_count [setting FLAT_PATHS 10]
if {$level eq "top"} {
  set top_netlist [setting FLAT_TOP_NETLIST]
  set top_spef [setting FLAT_TOP_SPEF]
  set flat_spef [setting FLAT_SPEF]
  set lane_count [setting FLAT_LANE_COUNT]
  set netlists [list $lane_netlist $top_netlist]
  set spefs [list $lane_spef $top_spef]
  set design lucca_cms
} elseif {$level eq "lane"} {
  set netlists [list $lane_netlist]
  set spefs [list $lane_spef]
  set flat_spef $lane_spef
  set design lucca_lane
} else {
  fail "FLAT_LEVEL is $level, not top or lane"
}
foreach file [concat $libraries $netlists $spefs $flat_spef $constraints] {
  if {![file readable $file]} { fail "$file is missing" }
}
foreach file $spefs {
  if {[file mtime $file] > [file mtime $flat_spef]} { fail "$flat_spef is older than $file" }
}
file mkdir [file dirname $output]
set summary [dict create level $level mode $mode corner $corner design $design commit $commit \
  constraints [join $constraints " "] \
  inputs_list [lmap file [concat $netlists $spefs] {file_record $file}]]

# Libraries and netlists
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# Lane copies
# Each copy must be linked to the lane's netlist, since a copy left out or left as a black box drops its paths.
set lanes {}
if {$level eq "top"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "lucca_lane"} { lappend lanes [get_full_name $cell] }
  }
  set lanes [lsort -dictionary $lanes]
  if {[llength $lanes] != $lane_count} {
    fail "the top netlist holds [llength $lanes] lane copies ([join $lanes {, }]), not $lane_count"
  }
  foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical]} { fail "$lane is not linked to the lane's netlist" }
  }
}
dict set summary lanes [join $lanes " "]

# Black boxes
# Tap and fill cells have no Liberty and no signal pins. Any other cell without a model would cut paths.
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    fail "[get_full_name $cell] ([get_property $cell ref_name]) has no timing model"
  }
  incr physical
}
puts "flat timing: $design, mode $mode, corner $corner, [llength $lanes] lane copies, $physical cells without timing and without pins"

# Names in a list, at most ten of them and the count of the rest
proc some_names {names} {
  set shown [join [lrange $names 0 9] ", "]
  if {[llength $names] > 10} { append shown " and [expr {[llength $names] - 10}] more" }
  return $shown
}

# Parasitics
# At the top this is the one flat SPEF of scripts/merge_spef.py, in which every net that crosses a lane's boundary
# is a single network from its driver to its loads on both sides. read_spef only warns about a name that it cannot
# find and goes on without it, so every message is counted as a failure.
# The test enables that the gate section below takes off their nets are the only pins that may be missing.
set detached {}
proc read_parasitics {} {
  global flat_spef detached
  sta::redirect_string_begin
  read_spef $flat_spef
  set messages [sta::redirect_string_end]
  set unread {}
  foreach message [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}] {
    if {[regexp {^Warning 1651: .* line \d+, (\S+) not connected to net (\S+)\.$} $message -> instance net]
        && [dict exists $detached [string map {\\ ""} "$instance $net"]]} continue
    lappend unread $message
  }
  if {[llength $unread]} { fail "[llength $unread] messages in reading $flat_spef: [some_names $unread]" }
}
read_parasitics

# Constraints
# The SDC is read as sign-off reads it after the tree, with its names for this session's mode and corner.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF typical TT} $corner]

# The SDC runs at global level and sets names of its own (lanes, port), so this script's values are put back after it
proc read_constraints {file} {
  set saved {}
  foreach name [info globals] {
    if {![array exists ::$name]} { dict set saved $name [set ::$name] }
  }
  read_sdc $file
  dict for {name value} $saved { set ::$name $value }
}
foreach file $constraints {
  read_constraints $file
}

# A cell's pin by its library name. The pin's full name is no pattern for get_pins: a register's name holds the
# brackets of its bit (u_ingress.key_data[3]$_DFF_P_), which get_pins reads as a character class.
proc cell_pin {cell name} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  return ""
}

# Clock gates held open by their test enable
# OpenSTA passes no edge through an ICG whose SE or ENA is constant, so with SE held at 1 in shift every register
# behind a gate had no clock. Holding SE at 0 instead closed the gates whose enable the held parser ports keep at 0
# (the ingress capture gates), and left their registers without a clock too. So each SE held at 1, and the ENA of
# such a gate where the mode holds it, is taken off its net, and the gate passes the clock as an open gate does.
# Their checks then have no data and are counted apart below. The SDC is then read again, so that the port budgets
# count from the mean arrival of every register.
set opened_gates 0
set opened_enables {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set test_enable [cell_pin $gate SE]
  if {$test_enable eq "" || [sta::pin_sim_logic_value $test_enable] ne "1"} continue
  set enables [list $test_enable]
  set enable [cell_pin $gate ENA]
  if {[sta::pin_sim_logic_value $enable] in {0 1}} { lappend enables $enable }
  foreach pin $enables {
    set net [get_nets -of_objects $pin]
    dict set detached "[get_full_name $gate] [get_full_name $net]" 1
    dict set opened_enables [get_full_name $pin] 1
    disconnect_pin $net $pin
  }
  incr opened_gates
}
dict set summary opened_gates_count $opened_gates
puts "clock gates held open by SE, taken off their held enables: $opened_gates"
if {$opened_gates} {
  foreach file $constraints {
    read_constraints $file
  }
}

# Data inputs of flops in shift
# OpenSTA still times D when SE is held at 1, though the flop then takes SI, so those paths are cut.
set shift_data {}
foreach flop [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"] {
  set scan_enable [cell_pin $flop SE]
  if {$scan_enable ne "" && [sta::pin_sim_logic_value $scan_enable] eq "1"} { lappend shift_data [cell_pin $flop D] }
}
if {[llength $shift_data]} { set_false_path -to $shift_data }
dict set summary shift_data_count [llength $shift_data]
puts "data inputs of flops in shift, cut: [llength $shift_data]"

# Lane pins in the top's SDC
# The top's SDC treats each lane as a model, so some of its lines name lane pins. Flat timing keeps a clock created
# on a lane's pclk pin, but a path cannot end on a hierarchical pin: the reset bound to port_rst_n is set here from
# the top's reset port instead, which reaches only that lane's synchronizer.
set lane_lines {}
if {$level eq "top"} {
  foreach file $constraints {
    set source [open $file]
    set number 0
    while {[gets $source line] >= 0} {
      incr number
      if {[string match {*u_lane*} $line] && ![string match {#*} [string trim $line]]} {
        lappend lane_lines "[file tail $file] $number: [string trim $line]"
      }
    }
    close $source
  }
  foreach lane $lanes {
    if {$mode ne "func"} continue
    set reset_pin [get_pins $lane/port_rst_n]
    foreach start [get_fanin -to $reset_pin -flat -startpoints_only] {
      if {![$start is_top_level_port]} continue
      set port [get_ports [get_full_name $start]]
      set clock [get_clocks -quiet quarter_clk[string range $lane [string length u_lane] end]]
      if {$clock eq ""} { fail "no quarter clock for $lane" }
      set_max_delay [get_property $clock period] -ignore_clock_latency -from $port
      lappend lane_lines "set here: set_max_delay [get_property $clock period] -ignore_clock_latency -from [get_full_name $port]"
    }
  }
}
foreach line $lane_lines { puts "lane pin line $line" }

dict set summary lane_lines [join $lane_lines "\n"]

# The SDC sets port loads, which are timed wrongly until the SPEF is read after them
read_parasitics

# Annotation
# The tree builder's dummy loads and the unused inputs drive nothing, so the SPEF has nothing for them. Every other
# driver needs parasitics to all of its loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} { fail "no parasitic annotation report" }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} { fail "no parasitic annotation report" }
set unannotated {}
set partly {}
set floating 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section none
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
    continue
  }
  if {[string trim $line] eq ""} continue
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  if {$section eq "partial"} {
    lappend partly $name
    continue
  }
  if {$section ne "none"} { fail "the annotation report has a line that is not read: $line" }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "the annotation report lists $name, which is neither a pin nor a port"
  }
  if {$net eq "" || $net eq "NULL" || \
      [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr floating
    continue
  }
  lappend unannotated $name
}
if {$floating + [llength $unannotated] != $listed || [llength $partly] != $partial} {
  fail "the annotation report lists $listed and $partial drivers, and [expr {$floating + [llength $unannotated]}] and [llength $partly] were read"
}
dict set summary unannotated_count [expr {[llength $unannotated] + [llength $partly]}]
set failures {}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] drivers have no parasitics: [some_names $unannotated]"
}
if {[llength $partly]} {
  lappend failures "[llength $partly] drivers have parasitics to only some of their loads: [some_names $partly]"
}
puts "drivers without parasitics: [llength $unannotated], with parasitics to only some loads: [llength $partly], driving nothing: $floating"

# Multicycle exceptions
# The SDC as sta holds it is written out, so that a multicycle made in a loop or by a variable is counted too.
# Its reason is the comment block right above the command in the source.
set written $output.sdc
write_sdc $written
set source [open $written]
set held [regexp -all -line {^\s*set_multicycle_path} [read $source]]
close $source
set multicycles {}
foreach file $constraints {
  set source [open $file]
  set comment {}
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    set text [string trim $line]
    if {[string match #* $text]} {
      lappend comment [string trim [string range $text 1 end]]
      continue
    }
    if {[string match set_multicycle_path* $text]} {
      lappend multicycles [dict create file $file line_count $number command $text reason [join $comment " "]]
    }
    if {$text ne ""} { set comment {} }
  }
  close $source
}
if {$held != [llength $multicycles]} {
  fail "sta holds $held multicycle exceptions and the SDC text shows [llength $multicycles]"
}
foreach multicycle $multicycles {
  if {[dict get $multicycle reason] eq ""} {
    fail "[dict get $multicycle file] line [dict get $multicycle line_count] has a multicycle with no reason"
  }
}
dict set summary multicycle_list $multicycles
puts "multicycle exceptions: [llength $multicycles]"

# Slack
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
dict set summary setup_wns_ps [picoseconds $setup_wns]
dict set summary setup_tns_ps [picoseconds $setup_tns]
dict set summary hold_wns_ps [picoseconds $hold_wns]
dict set summary hold_tns_ps [picoseconds $hold_tns]
puts "setup: worst [picoseconds $setup_wns] ps, total [picoseconds $setup_tns] ps"
puts "hold: worst [picoseconds $hold_wns] ps, total [picoseconds $hold_tns] ps"

# Worst paths
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $output.setup.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $output.hold.rpt

# Unconstrained endpoints
# A forwarded clock port has no output delay, a reset synchronizer's first stage is bounded by set_max_delay, which
# check_setup does not count, a scan flop's D is not checked while its SE is held at 1, and the enables taken off an
# open clock gate have no data. Every other endpoint that it lists is open.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
}
set forwarded 0
set bounded 0
set shifting 0
set opened 0
set open {}
set listing 0
foreach line [split $unconstrained "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {!$listing} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {![string match "  *" $line]} {
    set listing 0
    continue
  }
  if {[dict exists $clock_ports $name]} {
    incr forwarded
    continue
  }
  if {[dict exists $opened_enables $name]} {
    incr opened
    continue
  }
  set object [get_pins -quiet $name]
  set port 0
  if {$object eq ""} {
    set object [get_ports -quiet $name]
    set port 1
  }
  if {$object eq ""} { fail "check_setup lists $name, which is neither a pin nor a port" }
  if {!$port && [get_property $object lib_pin_name] eq "D"} {
    set scan_enable [cell_pin [get_cells -of_objects $object] SE]
    if {$scan_enable ne "" && [sta::pin_sim_logic_value $scan_enable] eq "1"} {
      incr shifting
      continue
    }
  }
  set ends [find_timing_paths -to $object -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
    incr bounded
    continue
  }
  lappend open $name
}
dict set summary forwarded_count $forwarded
dict set summary shifting_count $shifting
dict set summary opened_enables_count $opened
dict set summary bounded_count $bounded
dict set summary open_count [llength $open]
dict set summary open [join $open " "]
puts "unconstrained endpoints: $forwarded forwarded clock ports, $bounded bounded by set_max_delay, $shifting data inputs of flops in shift, $opened enables of open clock gates, [llength $open] open"
foreach name $open { puts "  open: $name" }

# Clock arrival by domain
# Late arrival at every flop's clock pin, counted from the clock's source port of this level. The divider flops
# root the divided trees and are clocked early on purpose, so they are left out.
set roots {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} { dict set roots [get_full_name $pin] 1 }
  }
}
set arrivals {}
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach pin $clock_pins {
  if {[dict exists $roots [get_full_name $pin]]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
  }
}
set domain_results {}
dict for {clock times} $arrivals {
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  lappend domain_results [dict create clock $clock sinks_count [llength $times] earliest_ps [picoseconds $earliest] \
    latest_ps [picoseconds $latest] skew_ps [picoseconds [expr {$latest - $earliest}]]]
  puts [format "clock %s: %d flops, arrival %s to %s ps" $clock [llength $times] [picoseconds $earliest] \
    [picoseconds $latest]]
}
dict set summary domain_list $domain_results
dict set summary roots [join [dict keys $roots] " "]

# Register clock pins by instance
proc clock_pin {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} { return $other }
  }
  return ""
}

# Scan inputs of the scan flops, which a crossing's figures leave out because only shift data reach them
proc scan_pin {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  return [expr {[get_property $pin lib_pin_name] in {SI SE}}]
}

# Path ends as plain values, taken before any arrival is asked for, since that search frees them
proc end_values {ends} {
  set values {}
  foreach end $ends {
    set start [get_property $end startpoint]
    lappend values [dict create start $start end [get_property $end endpoint] slack [get_property $end slack] \
      launch [get_name [get_property $end startpoint_clock]] capture [get_name [get_property $end endpoint_clock]] \
      register [expr {![$end is_output_delay] && [$end is_check] && ![$start is_top_level_port]}] \
      path_delay [$end is_path_delay] scan [scan_pin [get_property $end endpoint]]]
  }
  return $values
}

# Worst register-to-register path, functional or any, with its launch and capture clock pin arrivals as the check uses them
proc worst_end {values side {functional 1}} {
  foreach value $values {
    if {![dict get $value register] || ($functional && [dict get $value scan])} continue
    set launch [clock_pin [dict get $value start]]
    set capture [clock_pin [dict get $value end]]
    if {$launch eq "" || $capture eq ""} continue
    if {$side eq "max"} {
      set skew [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_min_rise]}]
    } else {
      set skew [expr {[get_property $launch arrival_min_rise] - [get_property $capture arrival_max_rise]}]
    }
    return [dict create slack_ps [picoseconds [dict get $value slack]] skew_ps [picoseconds $skew] \
      start [get_full_name $launch] end [get_full_name [dict get $value end]] \
      launch [dict get $value launch] capture [dict get $value capture]]
  }
  return {}
}

# Widest launch minus capture arrival, late against late, over the worst path to every endpoint
proc widest_skew {values} {
  set widest ""
  foreach value $values {
    if {![dict get $value register] || [dict get $value scan]} continue
    set launch [clock_pin [dict get $value start]]
    set capture [clock_pin [dict get $value end]]
    if {$launch eq "" || $capture eq ""} continue
    set skew [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
    if {$widest eq "" || abs($skew) > abs([lindex $widest 0])} {
      set widest [list $skew [get_full_name $launch] [get_full_name $capture]]
    }
  }
  return $widest
}

# Hold inside each lane
set lane_results {}
set scopes [expr {$level eq "top" ? $lanes : [list ""]}]
set data_pins [all_registers -data_pins]
foreach scope $scopes {
  set prefix [expr {$scope eq "" ? "" : "$scope/"}]
  set from {}
  foreach pin $clock_pins {
    if {[string match $prefix* [get_full_name $pin]]} { lappend from $pin }
  }
  set to {}
  foreach pin $data_pins {
    if {[string match $prefix* [get_full_name $pin]]} { lappend to $pin }
  }
  set ends [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  set worst [worst_end [end_values $ends] min 0]
  if {![dict size $worst]} { fail "no register-to-register hold path inside [expr {$scope eq "" ? "the lane" : $scope}]" }
  dict set worst scope [expr {$scope eq "" ? "lucca_lane" : $scope}]
  lappend lane_results $worst
  puts "hold inside [dict get $worst scope]: [dict get $worst slack_ps] ps at [dict get $worst end]"
}
dict set summary lane_hold_list $lane_results

# Cross-ratio paths
# Each entry is NAME LAUNCH CAPTURE, with clock name patterns. A crossing whose clocks are not at this level is
# recorded as absent, which the lane alone is for the half clock.
set crossing_results {}
if {$mode eq "func"} {
  foreach {name launch_clock capture_clock} $crossings {
    set launch [get_clocks -quiet $launch_clock]
    set capture [get_clocks -quiet $capture_clock]
    if {$launch eq "" || $capture eq ""} {
      if {$level eq "top"} { fail "no clock $launch_clock or $capture_clock for the crossing $name" }
      lappend crossing_results [dict create crossing $name present_count 0 launch_clock $launch_clock \
        capture_clock $capture_clock]
      puts "crossing $name: $launch_clock or $capture_clock is not at this level"
      continue
    }
    set result [dict create crossing $name present_count 1 launch_clock [lmap clock $launch {get_name $clock}] \
      capture_clock [lmap clock $capture {get_name $clock}]]
    foreach side {max min} check {setup hold} {
      set ends [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
      set values [end_values $ends]
      set registers 0
      set delays 0
      set scan 0
      foreach value $values {
        if {![dict get $value register]} continue
        if {[dict get $value scan]} {
          incr scan
          continue
        }
        incr registers
        if {[dict get $value path_delay]} { incr delays }
      }
      set worst [worst_end $values $side]
      if {![dict size $worst]} { fail "no register-to-register $check path for the crossing $name" }
      dict for {key value} $worst { dict set result ${check}_$key $value }
      dict set result ${check}_endpoints_count $registers
      dict set result ${check}_path_delay_count $delays
      dict set result ${check}_scan_endpoints_count $scan
      if {$side eq "max"} {
        lassign [widest_skew $values] skew start end
        dict set result widest_skew_ps [picoseconds $skew]
        dict set result widest_skew_start $start
        dict set result widest_skew_end $end
      }
      puts [format "crossing %s, %s: worst %s ps, skew %s ps, %d endpoints (%d more on scan inputs), %d under set_max_delay, %s to %s" \
        $name $check [dict get $worst slack_ps] [dict get $worst skew_ps] $registers $scan $delays \
        [dict get $worst start] [dict get $worst end]]
    }
    puts "crossing $name: widest launch minus capture arrival [dict get $result widest_skew_ps] ps"
    lappend crossing_results $result
  }
}
dict set summary crossing_list $crossing_results

# Verdict
if {$setup_wns < 0} { lappend failures "setup [picoseconds $setup_wns] ps" }
if {$hold_wns < 0} { lappend failures "hold [picoseconds $hold_wns] ps" }
if {[llength $open]} { lappend failures "[llength $open] unconstrained endpoints" }
dict set summary verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
dict set summary failures [join $failures "; "]

set results [open $output.json w]
puts $results [json_object $summary]
close $results

set figures "setup [picoseconds $setup_wns] ps, hold [picoseconds $hold_wns] ps"
if {[llength $failures]} { fail "$level $mode $corner: [join $failures {; }]" }
puts "RESULT PASS: $level $mode $corner: $figures"
