# Lane pins on M5: the parser side along the north edge, which faces the die edge, and the core side centred on the
# south edge, which faces the top's middle band. Lanes on the south of the die are mirrored about x.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# M5 tracks start at 12 nm with a 48 nm pitch
proc on_track {x} {
  return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

# Ports of one group, buses in bit order
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {![llength $matched]} {
      utl::error FLW 921 "lane pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Evenly spaced pins from x_from to x_to
proc place_row {names x_from x_to y} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($x_to - $x_from) / ($count - 1) : 0}]
  set i 0
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track [expr {$x_from + $i * $step}]] $y] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    incr i
  }
}

# Parser side: keys on the west half, reports on the east half, the clocks and reset between them
set keys [group_ports {key_valid key_len* key_data*}]
set reports [group_ports {rpt_valid rpt_new_flow rpt_heavy rpt_estimate* rpt_data*}]
set parser_clocks [group_ports {port_rst_n qclk pclk}]
set middle [expr {$die_width / 2}]
place_row $keys 1.0 [expr {$middle - 1.0}] $die_height
place_row $parser_clocks [expr {$middle - 0.288}] [expr {$middle + 0.288}] $die_height
place_row $reports [expr {$middle + 1.0}] [expr {$die_width - 1.0}] $die_height

# Core side: one group centred, four tracks apart, with the requests west and the answers east. The core clock takes
# the middle place, under qclk and pclk, so that the divider's column from core_clk to pclk is short.
set core_side [group_ports {
  bl_req_valid bl_req_index* sk_req_valid sk_req_index*
  core_clk core_rst sync_phase rot_slot*
  sk_req_len* key_drop bl_rsp_old* sk_rsp_heavy sk_rsp_estimate*
  test_mode scan_en scan_in* scan_out*
}]
set core_side [lsearch -all -inline -not -exact $core_side core_clk]
set core_side [linsert $core_side [expr {[llength $core_side] / 2}] core_clk]
set span [expr {0.192 * ([llength $core_side] - 1)}]
set x_from [expr {$middle - $span / 2}]
place_row $core_side $x_from [expr {$x_from + $span}] 0

# Every port has its place
set placed [expr {[llength $keys] + [llength $reports] + [llength $parser_clocks] + [llength $core_side]}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 922 "lane pins: $placed of $ports ports placed"
}
