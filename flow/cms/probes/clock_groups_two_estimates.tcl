# Probe: the core registers grouped by the clock gate copy or third-level register-tree branch above them, with each
# group's mean arrival at FF on the tree stage's placement estimate (clock wires at M5) and on the estimate from the
# global routes.
# make cms-probe PROBE_DB=<global-route database> PROBE_SCRIPT=flow/cms/probes/clock_groups_two_estimates.tcl
set probe_corner FF
source [file join [file dirname [info script]] session.tcl]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
# group registers by clock root subtree: gate copy name or register-tree level-4 buffer
proc group_of {iterm} {
  foreach driver [clock_path_drivers $iterm 15] {
    set name [[$driver getInst] getName]
    if {[regexp {u_icg_copy[0-9]+$} $name]} { return $name }
    if {[regexp {^clkbuf_4_[0-9]+__f_u_clocking.u_root_mux.u_mux_drive_net_regs$} $name]} { return $name }
    if {[regexp {_edge_drive$} $name]} { return $name }
  }
  return other
}
set pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *DFF* $ref] && ![string match SDF* $ref]} continue
  if {[lsearch [get_name [get_property $pin clocks]] core_clk] < 0} continue
  lappend pins $pin
}
set groups [dict create]
foreach pin $pins { dict lappend groups [group_of [sta::sta_to_db_pin $pin]] $pin }
foreach est {placement global_routing} {
  estimate_parasitics -$est
  foreach g [lsort [dict keys $groups]] {
    set v [lmap p [dict get $groups $g] {get_property $p arrival_max_rise}]
    puts [format "%-16s %-70s %4d regs mean %.1f" $est $g [llength $v] [expr {[tcl::mathop::+ {*}$v]/[llength $v]}]]
  }
}
