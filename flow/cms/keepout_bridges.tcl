# Buffers at the corners of the PLL keep-out

# Nets around the keep-out: the placer puts drivers and loads on either side of the PLL keep-out, or on its top edge,
# and repair buffers them for the straight distance through it, while the router goes round over the top (run cms-09,
# first round: 76 pins over 200 ps at SS, worst 618 ps on a net from x 387 to x 256 at y 32 um; after the third, 27
# pins, among them buffers on the keep-out's top edge fed from the channel west of it, and the half clock's leaves in
# that channel fed from a buffer on the top edge). A net whose loads round a top corner of the keep-out and see more
# than the limit gets a buffer at each corner that its wire rounds, so that no stretch of it is longer than the
# keep-out is wide. Clock nets get the tree's own buffer. A limit below zero bridges only the wires that run past
# both corners, whatever their slew, and a limit of zero or more needs the caller's pin_slew_ps.
proc keepout_box {} {
  set keepout ""
  set largest 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$area > $largest} {
      set largest $area
      set keepout $box
    }
  }
  if {$keepout eq ""} { error "no placement blockage for the keep-out" }
  return [list [$keepout xMin] [$keepout xMax] [$keepout yMax]]
}

# Corners that a wire from one point to another rounds: W, E, both or none
proc keepout_corners {from_x from_y to_x to_y} {
  lassign $::keepout west east top
  set corners {}
  foreach {x y other_x other_y} [list $from_x $from_y $to_x $to_y $to_x $to_y $from_x $from_y] {
    if {$y >= $top} continue
    if {$x <= $west && $other_x > $west} { lappend corners W }
    if {$x >= $east && $other_x < $east} { lappend corners E }
  }
  return [lsort -unique $corners]
}

# One bridge buffer on NET for its LOAD_PINS, whose output net is named after it. The ECO stage uses the resizer's
# insert_buffer; in the tree stage, whose parasitics state stops insert_buffer (EST-0104), ::keepout_edit_db makes it
# a branch buffer of the tree (flow/cms/clock_branches.tcl).
proc keepout_buffer {args} {
  array set option $args
  if {![info exists ::keepout_edit_db] || !$::keepout_edit_db} {
    return [sta::sta_to_db_inst [insert_buffer {*}$args]]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $option(-location) x y
  set net [$block findNet $option(-net)]
  set buffer [branch_buffer $option(-buffer_name) [expr {$x * $dbu}] [expr {$y * $dbu}] $net $option(-buffer_cell)]
  set output [[$buffer findITerm Y] getNet]
  if {[$output getName] ne $option(-net_name)} { error "bridge net [$output getName] is not $option(-net_name)" }
  $output setSigType [$net getSigType]
  foreach pin $option(-load_pins) {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on [$net getName]" }
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

proc bridge_keepout {limit_ps stretch_um {clock_only 0}} {
  set block [ord::get_db_block]
  set ::keepout [keepout_box]
  lassign $::keepout west east top
  set reach [expr {$top + 20000}]
  set corner_x [dict create W [expr {($west - 2000) / 1000.0}] E [expr {($east + 2000) / 1000.0}]]
  set corner_y [expr {($top + 3000) / 1000.0}]
  if {![info exists ::keepout_prefix]} { set ::keepout_prefix eco }
  if {![info exists ::keepout_bridged]} { set ::keepout_bridged 0 }
  set bridged $::keepout_bridged
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set clock [expr {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]}]
    if {$clock_only && !$clock} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} continue
    lassign [$driver getAvgXY] ok dx dy
    if {$dy > $reach} continue

    # Far loads by the corners that their wire rounds, the driver's own side first
    set groups [dict create]
    set worst 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {$y > $reach} continue
      set corners [keepout_corners $dx $dy $x $y]
      if {![llength $corners]} continue
      # A wire that rounds one corner is no longer than its straight estimate
      if {$limit_ps < 0 && [llength $corners] < 2} continue
      if {[llength $corners] == 2} { set corners [expr {$dx <= $west ? {W E} : {E W}}] }
      dict lappend groups $corners [$iterm getName]
      if {$limit_ps >= 0} { set worst [expr {max($worst, [pin_slew_ps $iterm])}] }
    }
    if {![dict size $groups] || ($limit_ps >= 0 && $worst <= $limit_ps)} continue

    # Near-corner, stretch and middle buffers; clock nets get the tree's own buffer
    set drive_cell [expr {$clock ? "BUFx12_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_R"}]
    # Farthest corner first, so that the nearer buffer drives the farther one
    set near_loads {}
    set buffers {}
    set far_buffers {}
    foreach corners [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} [dict keys $groups]] {
      if {[llength $corners] == 2} {
        set far_corner [lindex $corners 1]
        set far_cell [expr {$clock ? "BUFx12_ASAP7_75t_L" : "BUFx4_ASAP7_75t_R"}]
        set buffer [keepout_buffer -net [$net getName] -load_pins [dict get $groups $corners] \
          -buffer_cell $far_cell -location [list [dict get $corner_x $far_corner] $corner_y] \
          -buffer_name ${::keepout_prefix}_keepout_${far_corner}_$bridged -net_name ${::keepout_prefix}_keepout_${far_corner}_${bridged}_net]
        if {$clock} { [[$buffer findITerm Y] getNet] setSigType CLOCK }
        lappend buffers [$buffer getName]
        lappend far_buffers $buffer
        lappend near_loads [[$buffer findITerm A] getName] [lindex $corners 0]
      } else {
        foreach pin [dict get $groups $corners] { lappend near_loads $pin $corners }
      }
    }
    foreach near_corner {W E} {
      set pins {}
      foreach {pin corner} $near_loads {
        if {$corner eq $near_corner} { lappend pins $pin }
      }
      if {![llength $pins]} continue
      set near_x [dict get $corner_x $near_corner]
      set buffer [keepout_buffer -net [$net getName] -load_pins $pins -buffer_cell $drive_cell \
        -location [list $near_x $corner_y] -buffer_name ${::keepout_prefix}_keepout_${near_corner}_$bridged \
        -net_name ${::keepout_prefix}_keepout_${near_corner}_${bridged}_net]
      if {$clock} { [[$buffer findITerm Y] getNet] setSigType CLOCK }
      lappend buffers [$buffer getName]
      # The stretch from the driver to the corner is new and has no wire in this session, so repair cannot see it
      # (run cms-10: 332.7 ps at a bridge's input whose driver stood far from the corner). It gets a repeater every
      # stretch_um on the straight line between them, which stays on the driver's side of the keep-out.
      set stretch [expr {abs($near_x - $dx / 1000.0) + abs($corner_y - $dy / 1000.0)}]
      set repeaters [expr {int(ceil($stretch / $stretch_um)) - 1}]
      set load [[$buffer findITerm A] getName]
      for {set k $repeaters} {$k >= 1} {incr k -1} {
        set fraction [expr {double($k) / ($repeaters + 1)}]
        set rx [expr {$dx / 1000.0 + $fraction * ($near_x - $dx / 1000.0)}]
        set ry [expr {$dy / 1000.0 + $fraction * ($corner_y - $dy / 1000.0)}]
        set repeater [keepout_buffer -net [$net getName] -load_pins [list $load] \
          -buffer_cell $drive_cell -location [list $rx $ry] -buffer_name ${::keepout_prefix}_stretch_${near_corner}_${bridged}_$k \
          -net_name ${::keepout_prefix}_stretch_${near_corner}_${bridged}_${k}_net]
        if {$clock} { [[$repeater findITerm Y] getNet] setSigType CLOCK }
        lappend buffers [$repeater getName]
        set load [[$repeater findITerm A] getName]
      }
    }
    # The stretch from one corner to the other runs the keep-out's width, 129 um, and its far buffer saw up to 0.48 ns
    # of slew at SS (run cms-12, nine bridges): a repeater halves it, above the keep-out's middle.
    foreach far $far_buffers {
      set input [$far findITerm A]
      set middle [keepout_buffer -net [[$input getNet] getName] -load_pins [list [$input getName]] \
        -buffer_cell $drive_cell -location [list [expr {($west + $east) / 2000.0}] $corner_y] \
        -buffer_name ${::keepout_prefix}_keepout_M_$bridged -net_name ${::keepout_prefix}_keepout_M_${bridged}_net]
      if {$clock} { [[$middle findITerm Y] getNet] setSigType CLOCK }
      lappend buffers [$middle getName]
    }
    if {$limit_ps >= 0} {
      puts [format "keep-out net %s%s: %.1f ps at its far loads, bridged by %s" [$net getName] \
        [expr {$clock ? " (clock)" : ""}] $worst [join $buffers ", "]]
    } else {
      puts "keep-out net [$net getName][expr {$clock ? " (clock)" : ""}]: bridged by [join $buffers {, }]"
    }
    incr bridged
  }
  puts "keep-out nets bridged: [expr {$bridged - $::keepout_bridged}]"
  set ::keepout_bridged $bridged
}
