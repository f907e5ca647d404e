# Pin map of the routed top by edge and layer, printed as reStructuredText tables
#
# openroad -no_init -threads 2 -exit scripts/pin_map.tcl
# PIN_MAP_DB names another database (default build/cms/final.odb). The database is only read.

fconfigure stdout -buffering line

proc fail {message} {
  puts stderr "pin map: $message"
  exit 1
}

set database build/cms/final.odb
if {[info exists ::env(PIN_MAP_DB)] && $::env(PIN_MAP_DB) ne ""} { set database $::env(PIN_MAP_DB) }
if {![file readable $database]} { fail "cannot read $database" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }
set microns [expr {double([$block getDbUnitsPerMicron])}]
proc um {dbu} { return [expr {$dbu / $::microns}] }
proc position {value} { return [format %.3f $value] }

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Table writer
proc table {header rows} {
  set widths {}
  foreach cell $header { lappend widths [string length $cell] }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set line {}
  foreach cell $header width $widths { lappend line [format %-${width}s $cell] }
  puts $rule
  puts [string trimright [join $line "  "]]
  puts $rule
  foreach row $rows {
    set line {}
    foreach cell $row width $widths { lappend line [format %-${width}s $cell] }
    puts [string trimright [join $line "  "]]
  }
  puts $rule
  puts ""
}

# Signal pins
# Every signal pin must sit on the die edge, so a pin inside the die or with no shape stops the map.
# Clock pins get rows of their own, apart from the ports that they time.
set edge_order {north 0 south 1 west 2 east 3}
set groups [dict create]
set pin_at [dict create]
set signal_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { fail "$name is not placed" }
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {![llength $boxes]} { fail "$name has no pin shape" }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  lassign $die_box left bottom right top
  if {[$box yMin] == $bottom} {
    set edge south
    set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  } elseif {[$box yMax] == $top} {
    set edge north
    set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  } elseif {[$box xMin] == $left} {
    set edge west
    set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$box xMax] == $right} {
    set edge east
    set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    fail "$name is not on the die edge"
  }
  if {[regexp {^lane(\d+)_} $name -> lane]} {
    set group "lane $lane parser"
  } elseif {[string match *_clk $name]} {
    set group $name
  } elseif {[regexp {^(s_axi_|axi_)} $name]} {
    set group "AXI4-Lite"
  } elseif {[regexp {^qdr(\d)_} $name -> row]} {
    set group "PHY $row controller port"
  } elseif {[regexp {^scan_(in|out)\[} $name]} {
    set group "scan chain ends"
  } else {
    set group $name
  }
  dict lappend groups [list $group $edge $layer] $along
  dict set pin_at $name [list $edge $layer $along]
  incr signal_count
}
if {$signal_count == 0} { fail "$database has no signal pins" }

set rows {}
dict for {key places} $groups {
  lassign $key group edge layer
  set low [tcl::mathfunc::min {*}$places]
  set high [tcl::mathfunc::max {*}$places]
  lappend rows [list [dict get $edge_order $edge] $low $edge $layer $group $low $high [llength $places]]
}
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
set printed {}
foreach row $rows {
  lassign $row order sort edge layer group low high count
  set span "[position $low] to [position $high]"
  if {$count == 1} { set span [position $low] }
  lappend printed [list $edge $layer $group $span $count]
}
puts "Signal pins of [$block getName] in $database, positions in um along the edge (x on north and south, y on west and east)"
puts ""
table {Edge Layer Ports Position Pins} $printed

# Order inside a lane's parser group
# Every lane keeps the x order of its pins (the south lanes are mirrored about the x axis only), so the
# offsets from the west end of the group are printed for lane 0 and compared for the others.
proc lane_buses {lane} {
  set buses [dict create]
  dict for {name place} $::pin_at {
    if {![regexp "^lane${lane}_(.*)$" $name -> port]} continue
    set bus [regsub {\[\d+\]$} $port ""]
    set bit [expr {[regexp {\[(\d+)\]$} $port -> index] ? $index : 0}]
    dict lappend buses $bus [list [lindex $place 2] $bit]
  }
  return $buses
}

set reference [lane_buses 0]
if {![dict size $reference]} { fail "no parser pins of lane 0" }
set west_end [tcl::mathfunc::min {*}[concat {*}[lmap {bus places} $reference { lmap place $places { lindex $place 0 } }]]]
set order {}
dict for {bus places} $reference {
  set places [lsort -real -index 0 $places]
  set first [lindex $places 0]
  set last [lindex $places end]
  set bits [expr {[llength $places] == 1 ? "" : "[lindex $first 1] to [lindex $last 1]"}]
  lappend order [list [expr {[lindex $first 0] - $west_end}] "lane<N>_$bus" \
    [position [expr {[lindex $first 0] - $west_end}]] [position [expr {[lindex $last 0] - $west_end}]] $bits]
}
set order [lsort -real -index 0 $order]
puts "Order inside each lane's parser group, west to east, in um from the group's west end (lane 0)"
puts ""
table {Ports From To Bits} [lmap row $order { lrange $row 1 end }]

set differing {}
for {set lane 1} {$lane < 8} {incr lane} {
  set buses [lane_buses $lane]
  if {![dict size $buses]} { fail "no parser pins of lane $lane" }
  set lane_west [tcl::mathfunc::min {*}[concat {*}[lmap {bus places} $buses { lmap place $places { lindex $place 0 } }]]]
  dict for {bus places} $buses {
    foreach place $places {
      set match 0
      foreach other [dict get $reference $bus] {
        if {[lindex $other 1] == [lindex $place 1] && abs(([lindex $other 0] - $west_end) - ([lindex $place 0] - $lane_west)) < 0.001} { set match 1 }
      }
      if {!$match} { lappend differing "lane$lane" ; break }
    }
  }
}
set differing [lsort -unique $differing]
if {[llength $differing]} {
  puts "Lanes whose order differs from lane 0: [join $differing {, }]"
} else {
  puts "Every lane's group has the same order and offsets as lane 0."
}
puts ""

# Scan chain ends
set chain_rows {}
for {set bit 0} {[dict exists $pin_at "scan_in\[$bit\]"]} {incr bit} {
  if {![dict exists $pin_at "scan_out\[$bit\]"]} { fail "scan_in\[$bit\] has no scan_out\[$bit\]" }
  lassign [dict get $pin_at "scan_in\[$bit\]"] in_edge in_layer in_along
  lassign [dict get $pin_at "scan_out\[$bit\]"] out_edge out_layer out_along
  lappend chain_rows [list $bit $in_edge $in_layer [position $in_along] [position $out_along]]
}
if {![llength $chain_rows]} { fail "no scan_in ports" }
puts "Scan chain ends, y in um"
puts ""
table {Chain Edge Layer scan_in scan_out} $chain_rows

# Supply pins
set supply_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set strips {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend strips [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  if {![llength $strips]} { fail "[$bterm getName] has no pin shape" }
  set strips [lsort -real -index 0 $strips]
  set steps {}
  for {set index 1} {$index < [llength $strips]} {incr index} {
    lappend steps [format %.3f [expr {[lindex $strips $index 0] - [lindex $strips [expr {$index - 1}] 0]}]]
  }
  set step_counts [dict create]
  foreach step $steps { dict incr step_counts $step }
  set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $step_counts] 0]
  set first [lindex $strips 0]
  set width [position [expr {[lindex $first 2] - [lindex $first 0]}]]
  set layers [lsort -unique [lmap strip $strips { lindex $strip 4 }]]
  set full 0
  set short {}
  set off_pitch {}
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    set steps_from_first [expr {($x0 - [lindex $first 0]) / $pitch}]
    if {abs($steps_from_first - round($steps_from_first)) > 0.001} {
      lappend off_pitch "x [position $x0], y [position $y0] to [position $y1]"
      continue
    }
    if {$y1 - $y0 >= [um [expr {[lindex $die_box 3] - [lindex $die_box 1]}]] - 5.0} {
      incr full
    } else {
      lappend short "[position $x0]"
    }
  }
  lappend supply_rows [list [$bterm getName] [join $layers ,] $width [position [lindex $first 0]] $pitch \
    [llength $strips] $full [llength $short] [expr {[llength $off_pitch] ? [join $off_pitch "; "] : "none"}]]
}
if {![llength $supply_rows]} { fail "$database has no supply pins" }
puts "Supply pins, in um"
puts ""
table {Net Layer Width {First x} Pitch Straps {Full height} Shortened {Off the pitch}} $supply_rows

# Keep-out
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  puts "Hard placement blockage: x [position [um [$box xMin]]] to [position [um [$box xMax]]], y [position [um [$box yMin]]] to [position [um [$box yMax]]]"
}
puts "Die: [position [um [lindex $die_box 2]]] x [position [um [lindex $die_box 3]]], $signal_count signal pins"
