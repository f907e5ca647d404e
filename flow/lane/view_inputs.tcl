# Input checks of the lane view as tables over slew
#
# write_timing_model gives each input one scalar setup and hold, taken at an ideal edge and without the capturing
# register's own setup or hold time, which left the views 20 to 48 ps optimistic against flat timing (run lane-12).
# We time each input here instead, from a zero input delay on its clock with no uncertainty, so that the setup is the
# period less the worst slack and the hold is the worst hold slack negated. port_rst_n, under set_max_delay, keeps
# the model's values.

set view_slews {0 25 50 100 200}
set view_clock_ports {core_clk qclk scan_clk}
set view_kept_inputs {port_rst_n test_mode scan_en}

# Clock of each input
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

# Inputs from the ideal clock edge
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
