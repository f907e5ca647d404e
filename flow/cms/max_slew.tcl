# Slowest edge at a pin or port, read by the swap and patch stages: slew_max gives one edge alone on a port (177.1 ps
# falling on scan_out[7] in run cms-14, where the rising edge took the 207.1 ps that the slew check reports)
proc max_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$rise eq "" || $fall eq ""} { return "" }
  return [expr {max($rise, $fall)}]
}
