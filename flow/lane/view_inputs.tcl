# Setup and hold of the lane's inputs, timed in the session that wrote the view, for flow/lane/view_constraints.py.
#
# write_timing_model gives each input one scalar setup and hold value, worked out at the input slew that the
# constraints give (none, since the view leaves out the outside driver) and without the capturing register's own
# setup or hold time: core_rst's falling setup read 91.3 ps at SS where the lane's own timing of the same path,
# data minus clock plus the register's 23.3 ps of setup, reads 113.3 ps at an ideal edge and 142.5 ps at 89 ps, the
# slew that the routed top of run cms-15 gives the pin of lane 7. Flat timing of that top read the path 48 ps worse
# than the top's timing on the view did (run lane-12).
#
# Here each input is timed from its own edge alone, at each slew of VIEW_INPUT_SLEWS_PS, against the clock that
# its arcs name: the input delay is 0 from that clock's ideal edge and the clock uncertainty is taken out, so that
# the setup value is the period less the worst setup slack, and the hold value the worst hold slack negated.
# Inputs under a path exception of the lane's constraints (port_rst_n) keep the model's values.
#
# Needs: the lane's constraints and parasitics loaded, write_timing_model already run, and
# VIEW_INPUT_TABLE (the TSV to write).

set view_slews [expr {[info exists ::env(VIEW_INPUT_SLEWS_PS)] ? $::env(VIEW_INPUT_SLEWS_PS) : {0 25 50 100 200}}]
set view_clock_ports {core_clk qclk scan_clk}
set view_kept_inputs {port_rst_n test_mode scan_en}

# Each input's clock, from the lane's constraints: the clock of its input delay
proc view_input_clock {port} {
  set name [get_name $port]
  foreach clock {core_clk quarter_clk} {
    set source [get_name [get_property [get_clocks $clock] sources]]
    set edges [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max -unique_paths_to_endpoint]
    if {[llength $edges] > 0} {
      return [list $clock $source]
    }
  }
  return {}
}

proc view_worst_slack {port edge delay clock} {
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack eq "" || $slack eq "INF"} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in $view_clock_ports || $name in $view_kept_inputs} { continue }
  set clock [view_input_clock $port]
  if {$clock eq ""} { continue }
  lappend inputs [list $port $name {*}$clock]
}
if {[llength $inputs] == 0} { error "view_inputs: no input with a timed path to core_clk or quarter_clk" }

# Inputs from the clock's ideal edge, with no uncertainty, so that slack is the register's own margin
foreach clock {core_clk quarter_clk} {
  set_clock_uncertainty -setup 0 [get_clocks $clock]
  set_clock_uncertainty -hold 0 [get_clocks $clock]
}
foreach entry $inputs {
  lassign $entry port name clock source
  unset_input_delay $port
  set_input_delay 0 -clock [get_clocks $clock] $port
}

set table [open $::env(VIEW_INPUT_TABLE) w]
puts $table "pin\trelated_pin\tcheck\tedge\tslew_ps\tconstraint_ps"
set written 0
foreach slew $view_slews {
  foreach entry $inputs {
    set_input_transition $slew [lindex $entry 0]
  }
  foreach entry $inputs {
    lassign $entry port name clock source
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set setup [view_worst_slack $port $edge max $clock]
      set hold [view_worst_slack $port $edge min $clock]
      if {$setup eq "" || $hold eq ""} {
        error "view_inputs: $name $edge has no setup or no hold path to $clock at $slew ps"
      }
      puts $table [format "%s\t%s\tsetup\t%s\t%s\t%.5f" $name $source $edge $slew [expr {$period - $setup}]]
      puts $table [format "%s\t%s\thold\t%s\t%s\t%.5f" $name $source $edge $slew [expr {-$hold}]]
      incr written 2
    }
  }
}
close $table
puts "view_inputs: [llength $inputs] inputs, $written values at slews of $view_slews ps"
