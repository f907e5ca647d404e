# One core flop of lane 3 gets a wire delay to its clock pin that makes it 200 ps later than the latest register of
# any clock, where the flat SPEF gives a few picoseconds, so that it is the worst insertion whatever the tree gives

set late_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match u_lane3/u_ingress.held_key\\\[0\\\]* [get_full_name $pin]]} {
    set late_pin $pin
    break
  }
}
if {$late_pin eq ""} { error "no u_lane3/u_ingress.held_key\[0\] flop to delay" }

set driver ""
foreach pin [get_pins -of_objects [get_nets -of_objects $late_pin]] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} { set driver $pin }
}
if {$driver eq ""} { error "no driver on the clock net of [get_full_name $late_pin]" }

set before [get_property $late_pin arrival_max_rise]
set latest $before
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
}
set_assigned_delay -net -from $driver -to $late_pin [expr {$latest - $before + 200}]
set after [get_property $late_pin arrival_max_rise]
puts [format "test case: %s clocked %.1f ps late (%.1f to %.1f ps at the pin)" [get_full_name $late_pin] \
  [expr {$after - $before}] $before $after]
