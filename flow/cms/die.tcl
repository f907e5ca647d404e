# Die and core outline from the lane's outline and the SRAM cluster

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set lane_master ""
set sram_master ""
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lucca_lane"} { set lane_master $master }
  if {[$master getName] eq "fakeram7_2048x39"} {
    set sram_master $master
    incr sram_count
  }
}
if {$lane_master eq "" || $sram_master eq ""} {
  error "the netlist has no lucca_lane or no fakeram7_2048x39 instance"
}
set lane_width [expr {[$lane_master getWidth] / double($microns)}]
set lane_height [expr {[$lane_master getHeight] / double($microns)}]
set sram_height [expr {[$sram_master getHeight] / double($microns)}]

# Margins
# The core stays clear of the die edge by eight rows, for the pin wires. Beside the keep-out
# we leave room for the clock, reset and AXI pins.
set core_margin 2.16
set port_band [expr {$::env(CMS_PORT_BAND_ROWS) * 0.27}]
set lane_channel 10.8
set keepout_side 16.2
set cluster_gap_below 10.8
set cluster_gap_above 21.6

# Width: two lanes, their channel and the pin room on each side of a keep-out of a fifth of the width
set half_row [expr {2 * $lane_width + $lane_channel + $keepout_side}]
set width [expr {(2 * $core_margin + 2 * $half_row) / 0.8}]

# Height: the SRAM cluster above a keep-out of a quarter of the height, under the north lanes and
# their port band
set stack [expr {$core_margin + $port_band + $lane_height + $cluster_gap_above + $sram_height + $cluster_gap_below}]
set height [expr {max($width / 2.0, $stack / 0.75)}]

set step 1.08
set width [expr {ceil($width / $step) * $step}]
set height [expr {ceil($height / $step) * $step}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA), lane [format %.3f $lane_width] x [format %.3f $lane_height], $sram_count SRAMs"
