# Top pins by interface: parser pins in line with their lane, the rest by edge

set block [ord::get_db_block]
set ::dbu_per_micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {dbu} { return [expr {$dbu / $::dbu_per_micron}] }

set die [$block getDieArea]
set die_top [um [$die yMax]]
set die_middle [um [expr {([$die yMin] + [$die yMax]) / 2}]]
set die_centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]

# Keep-out and the south lanes beside it
set keepout ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {$keepout eq "" || [$box yMin] < [$keepout yMin]} { set keepout $box }
}
set keepout_left [um [$keepout xMin]]
set keepout_right [um [$keepout xMax]]

set south_west_end 0.0
set south_east_start [um [$die xMax]]
set south_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lucca_lane"} continue
  set box [$inst getBBox]
  if {[um [$box yMin]] > $die_middle} continue
  set south_top [expr {max($south_top, [um [$box yMax]])}]
  if {[um [$box xMax]] <= $keepout_left} { set south_west_end [expr {max($south_west_end, [um [$box xMax]])}] }
  if {[um [$box xMin]] >= $keepout_right} { set south_east_start [expr {min($south_east_start, [um [$box xMin]])}] }
}

# The lane pin that a port's net reaches; a parser clock net reaches pclk and qclk, take pclk
proc lane_pin {bterm} {
  set found ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "lucca_lane"} continue
    if {[[$iterm getMTerm] getName] eq "qclk"} continue
    set found $iterm
  }
  return $found
}

# Parser pins
# Each port goes on the lane's die edge straight across from the lane pin that it feeds, so
# that its wire is a single straight M5 run.
set aligned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^lane\d+_} $name]} continue
  set iterm [lane_pin $bterm]
  if {$iterm eq ""} { error "$name reaches no lane pin" }
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[um [$box yMin]] > $die_middle ? $die_top - 0.192 : 0.192}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.384} -force_to_die_boundary
  incr aligned
}
puts "Parser pins in line with their lanes: $aligned"

# Chip pins beside the keep-out
# The core clock enters at the keep-out's west corner, where the clock spine starts.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$keepout_left - 1.0}] 0.192] -pin_size {0.024 0.384} -force_to_die_boundary
set_io_pin_constraint -pin_names {core_rst_n scan_clk test_mode scan_en} \
  -region bottom:[expr {$south_west_end + 1.0}]-[expr {$keepout_left - 2.0}]

# sync enters at the keep-out's east corner. It feeds the lead count in the cycle that samples it, and in runs cms-08
# and cms-09 the placer put the lead count by that corner, so that from a pin at the west corner the wire went round
# the keep-out (-79.8 ps at SS, run cms-09).
place_pin -pin_name sync -layer M5 -location [list [expr {$keepout_right + 1.0}] 0.192] -pin_size {0.024 0.384} \
  -force_to_die_boundary

# AXI4-Lite slave, east of the keep-out
set axi_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(s_axi_|axi_)} [$bterm getName]]} { lappend axi_pins [$bterm getName] }
}
set_io_pin_constraint -pin_names $axi_pins -region bottom:[expr {$keepout_right + 2.0}]-[expr {$south_east_start - 1.0}]

# QDR-II+ ports: row 0 on the west edge, row 1 on the east edge, centred in the middle band
set band_low [expr {$die_middle - 40.0}]
set band_high [expr {$die_middle + 40.0}]
foreach {row side} {0 left 1 right} {
  set phy_pins {}
  foreach bterm [$block getBTerms] {
    if {[string match qdr${row}_* [$bterm getName]]} { lappend phy_pins [$bterm getName] }
  }
  set_io_pin_constraint -pin_names $phy_pins -region $side:$band_low-$band_high
}

# Scan ports
# A lane's chain ends go to the die side of that lane. The top's own chains are split evenly
# between the two sides.
set west_scan {}
set east_scan {}
set top_scan {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[} $name]} continue
  set iterm [lane_pin $bterm]
  if {$iterm eq ""} {
    lappend top_scan $name
    continue
  }
  set box [[$iterm getInst] getBBox]
  if {[um [expr {([$box xMin] + [$box xMax]) / 2}]] < $die_centre} {
    lappend west_scan $name
  } else {
    lappend east_scan $name
  }
}
set top_scan [lsort -dictionary $top_scan]
foreach name $top_scan {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit % 4 < 2} { lappend west_scan $name } else { lappend east_scan $name }
}
set scan_low [expr {$south_top + 4.0}]
set scan_high [expr {$band_low - 4.0}]
set_io_pin_constraint -pin_names $west_scan -region left:$scan_low-$scan_high
set_io_pin_constraint -pin_names $east_scan -region right:$scan_low-$scan_high

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
