# PLL keep-out: a fifth of the die width by a quarter of its height, centred on the south edge

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]

# On the site grid in x and the row grid in y
set site_step [expr {[$block getDbUnitsPerMicron] * 54 / 1000}]
set row_step [expr {[$block getDbUnitsPerMicron] * 270 / 1000}]
set keepout_width [expr {round($width / 5.0 / $site_step) * $site_step}]
set keepout_height [expr {round($height / 4.0 / $row_step) * $row_step}]
set x1 [expr {[$die xMin] + round(($width - $keepout_width) / 2.0 / $site_step) * $site_step}]
set x2 [expr {$x1 + $keepout_width}]
set y1 [$die yMin]
set y2 [expr {$y1 + $keepout_height}]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > 7} continue
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
}

set microns [expr {double([$block getDbUnitsPerMicron])}]
puts [format "Keep-out %.3f %.3f %.3f %.3f" [expr {$x1 / $microns}] [expr {$y1 / $microns}] \
  [expr {$x2 / $microns}] [expr {$y2 / $microns}]]

# No rows under the keep-out, so that neither taps nor fill land there. The row just above it
# goes too: its lower rail would lie on the blockage's edge, where the grid leaves it out.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y2 + $row_step || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set left [$box xMin]
  set right [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($x1 - $left) / $site_width}]
  set east_start [expr {$left + int(ceil(double($x2 - $left) / $site_width)) * $site_width}]
  set east_sites [expr {($right - $east_start) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
}
