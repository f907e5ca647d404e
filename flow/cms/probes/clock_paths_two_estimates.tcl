# Probe: the clock path of each register named in the file PROBE_REGS_FILE (one instance a line), timed at FF with
# the tree stage's placement estimate (clock wires at M5) and with the estimate from the global routes, in one
# session: the arrival at each buffer input along the path under both, with the buffer's location and cell.
# make cms-probe PROBE_DB=<global-route database> PROBE_REGS_FILE=<file> PROBE_SCRIPT=flow/cms/probes/clock_paths_two_estimates.tcl
set probe_corner FF
source [file join [file dirname [info script]] session.tcl]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set fh [open $::env(PROBE_REGS_FILE)]; set regs [split [string trim [read $fh]] "\n"]; close $fh
foreach reg $regs {
  set iterm [[$block findInst [string map {"[" "\\[" "]" "\\]"} $reg]] findITerm CLK]
  set chain {}
  set net [$iterm getNet]
  lappend chain [list $reg/CLK [$net getName]]
  foreach driver [clock_path_drivers $iterm 20] {
    set inst [$driver getInst]
    set a [$inst findITerm A]
    if {$a eq "NULL"} { set a [$inst findITerm CLK] }
    if {$a eq "NULL" || [$a getNet] eq "NULL"} break
    lassign [$driver getAvgXY] ok x y
    lappend chain [list [$inst getName]/[[$a getMTerm] getName] [[$a getNet] getName] [format "(%.0f,%.0f)" [expr {$x/1000.0}] [expr {$y/1000.0}]] [[$inst getMaster] getName]]
  }
  set chain [lreverse $chain]
  foreach est {placement global_routing} {
    estimate_parasitics -$est
    foreach c $chain {
      set p [lindex $c 0]
      dict set arr $est $p [get_property [get_pins $p] arrival_max_rise]
    }
  }
  puts "== $reg"
  foreach c $chain {
    set p [lindex $c 0]
    puts [format "  %-75s %7.1f %7.1f %s" $p [dict get $arr placement $p] [dict get $arr global_routing $p] [lrange $c 2 end]]
  }
}
