# Lanes along the north and south edges, SRAM pairs above the PLL keep-out

set block [ord::get_db_block]
set ::dbu_per_micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {dbu} { return [expr {$dbu / $::dbu_per_micron}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set centre [expr {($core_left + $core_right) / 2.0}]

# The keep-out is the hard placement blockage on the south edge
set keepout ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {$keepout eq "" || [$box yMin] < [$keepout yMin]} { set keepout $box }
}
if {$keepout eq ""} { error "no keep-out blockage found" }
set keepout_left [um [$keepout xMin]]
set keepout_right [um [$keepout xMax]]
set keepout_top [um [$keepout yMax]]

set lanes {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lucca_lane { lappend lanes $inst }
    fakeram7_2048x39 { lappend srams $inst }
  }
}

# Lanes
# Lanes 0 to 3 sit upright along the north edge of the core, lanes 4 to 7 are mirrored about
# the x axis along the south edge, so that every lane's parser pins face its die edge. Each lane
# stands off the core edge by the port band, whose rows hold the parser port buffers.
set lane_channel 10.8
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set port_band [expr {$::env(CMS_PORT_BAND_ROWS) * $row_height}]
set site 0.054
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set lane_pitch [expr {$lane_width + $lane_channel}]

set north_left [snap [expr {$centre - (4 * $lane_width + 3 * $lane_channel) / 2.0}] $site]
set south_right_left [snap [expr {$core_right - 2 * $lane_width - $lane_channel}] $site]

foreach inst $lanes {
  if {![regexp {u_lane(\d+)$} [$inst getName] -> number]} { error "unexpected lane instance [$inst getName]" }
  if {$number < 4} {
    set x [expr {$north_left + $number * $lane_pitch}]
    set y [expr {$core_top - $port_band - $lane_height}]
    set orientation R0
  } elseif {$number < 6} {
    set x [expr {$core_left + ($number - 4) * $lane_pitch}]
    set y [expr {$core_bottom + $port_band}]
    set orientation MX
  } else {
    set x [expr {$south_right_left + ($number - 6) * $lane_pitch}]
    set y [expr {$core_bottom + $port_band}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# SRAM pairs
# The two macros of a bloom group face each other across a 24 um channel that holds the
# group's pipeline: the west one is mirrored about the y axis so that its pin edge faces east.
set pair_channel 24.0
set pair_gap 10.8
set cluster_gap_below 10.8

set groups [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  if {![regexp {^(.*?)[./]u_sram\d} [$inst getName] -> group]} { set group [$inst getName] }
  dict lappend groups $group $inst
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set pair_width [expr {2 * $sram_width + $pair_channel}]
set cluster_width [expr {[dict size $groups] * $pair_width + ([dict size $groups] - 1) * $pair_gap}]
set cluster_left [expr {($keepout_left + $keepout_right - $cluster_width) / 2.0}]
set cluster_bottom [expr {$keepout_top + $cluster_gap_below}]

set index 0
dict for {group pair} $groups {
  if {[llength $pair] != 2} { error "bloom group $group has [llength $pair] SRAMs" }
  set left [expr {$cluster_left + $index * ($pair_width + $pair_gap)}]
  lassign $pair west east
  place_macro -macro_name [$west getName] -location [list $left $cluster_bottom] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$left + $sram_width + $pair_channel}] $cluster_bottom] -orientation R0
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  incr index
}

foreach inst [concat $lanes $srams] {
  set box [$inst getBBox]
  puts [format "%-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

