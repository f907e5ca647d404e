# Probe: the clock path of each register named in the file PROBE_REGS_FILE (one instance a line), timed at FF with
# the tree stage's placement estimate (clock wires at M5) and with the estimate from the global routes, in one
# session: the arrival at each buffer input along the path under both, with the buffer's location and cell.
# make cms-probe PROBE_DB=<global-route database> PROBE_REGS_FILE=<file> PROBE_SCRIPT=flow/cms/probes/clock_paths_two_estimates.tcl
foreach library $::env(FAST_LIB_FILES) { read_liberty $library }
read_db $::env(PROBE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(PROJECT_ROOT)/constraints/lucca_cms.func.sdc
set block [ord::get_db_block]
set fh [open $::env(PROBE_REGS_FILE)]; set regs [split [string trim [read $fh]] "\n"]; close $fh
foreach reg $regs {
  set iterm [[$block findInst [string map {"[" "\\[" "]" "\\]"} $reg]] findITerm CLK]
  set chain {}
  set net [$iterm getNet]
  lappend chain [list $reg/CLK [$net getName]]
  for {set i 0} {$i < 20} {incr i} {
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    if {$drv eq ""} break
    set inst [$drv getInst]
    set a [$inst findITerm A]
    if {$a eq "NULL"} { set a [$inst findITerm CLK] }
    if {$a eq "NULL" || [$a getNet] eq "NULL"} break
    lassign [$drv getAvgXY] ok x y
    set net [$a getNet]
    lappend chain [list [$inst getName]/[[$a getMTerm] getName] [$net getName] [format "(%.0f,%.0f)" [expr {$x/1000.0}] [expr {$y/1000.0}]] [[$inst getMaster] getName]]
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
