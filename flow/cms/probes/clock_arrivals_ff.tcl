# Probe: clock arrival at every top register of the core and half clocks at FF (the dividers left out), with wires
# estimated from the global routes (PROBE_EST=placement for the placement estimate): the spread, percentiles and a
# histogram in 20 ps bins, and the 40 latest and 10 earliest registers with the clock path's drivers and locations.
# make cms-probe PROBE_DB=<database> PROBE_SCRIPT=flow/cms/probes/clock_arrivals_ff.tcl
set probe_corner FF
source [file join [file dirname [info script]] session.tcl]
if {[info exists ::env(PROBE_EST)]} { estimate_parasitics -$::env(PROBE_EST) } else { estimate_parasitics -global_routing }
puts [format "FF func hold WNS %.1f ps TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
set block [ord::get_db_block]
foreach clk {core_clk half_clk} {
  set rows {}
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *DFF* $ref] && ![string match SDF* $ref]} continue
    if {[string match *divider* [get_full_name $pin]]} continue
    if {[lsearch [get_name [get_property $pin clocks]] $clk] < 0} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    # leaf driver and the chain up
    set path {}
    foreach driver [clock_path_drivers $iterm 12] {
      lassign [$driver getAvgXY] ok dx dy
      lappend path [format "%s(%.0f,%.0f)" [[$driver getInst] getName] [expr {$dx/1000.0}] [expr {$dy/1000.0}]]
    }
    lappend rows [list [get_property $pin arrival_max_rise] [expr {$x/1000.0}] [expr {$y/1000.0}] [get_full_name $pin] $path]
  }
  set rows [lsort -real -index 0 $rows]
  set n [llength $rows]
  set vals [lmap r $rows {lindex $r 0}]
  set mean [expr {[tcl::mathop::+ {*}$vals]/$n}]
  puts [format "%s: %d regs, min %.1f mean %.1f p50 %.1f p90 %.1f p99 %.1f max %.1f" $clk $n [lindex $vals 0] $mean \
    [lindex $vals [expr {$n/2}]] [lindex $vals [expr {$n*9/10}]] [lindex $vals [expr {$n*99/100}]] [lindex $vals end]]
  # histogram 20 ps bins
  set hist [dict create]
  foreach v $vals { dict incr hist [expr {int($v/20)*20}] }
  foreach k [lsort -integer [dict keys $hist]] { puts "  $clk bin $k: [dict get $hist $k]" }
  # latest 40 and earliest 10
  foreach r [lrange $rows end-39 end] { puts [format "  LATE %s %.1f (%.1f,%.1f) %s" $clk {*}[lrange $r 0 3]]; puts "     [join [lindex $r 4] { <- }]" }
  foreach r [lrange $rows 0 9] { puts [format "  EARLY %s %.1f (%.1f,%.1f) %s" $clk {*}[lrange $r 0 3]]; puts "     [join [lindex $r 4] { <- }]" }
}
