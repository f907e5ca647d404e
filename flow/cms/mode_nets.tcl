# Buffer trees on the mode nets, after the scan stitch has joined the scan enables

# Repair leaves a net alone while case analysis holds it, so in run cms-06 test_mode reached the lanes
# and clock muxes with 2.38 ns of slew at SS. Each port that the functional constraints hold gets its
# own tree here: the loads are halved until a group is small and close, each group and each pair
# gets a buffer at its middle, a long branch gets repeaters, and the pin keeps or gets a port buffer.
# Only case analysis outside any block of those constraints counts. The one inside, on scan_en,
# applies to sign-off's sessions alone, and in the flow scan_en is free, timed for a core cycle and
# buffered by repair (a tree of this kind missed that cycle by 825 ps at the lanes' scan_en pins).
set block [ord::get_db_block]
set ::tree_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$::tree_master eq "NULL"} { error "no BUFx4f_ASAP7_75t_L for the mode net trees" }
set ::group_loads 16
set ::group_span [dbu 60.0]
set ::branch_length [dbu 100.0]
set ::tree_buffers 0

set file [open $::env(PROJECT_ROOT)/constraints/lucca_cms.func.sdc]
set text [read $file]
close $file
set held {}
foreach {match patterns} [regexp -all -line -inline {^set_case_analysis\s+\S+\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]} $text] {
  foreach pattern [string trim $patterns "{}"] {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $held} { lappend held [$bterm getName] }
    }
  }
}
if {![llength $held]} { error "no port held by case analysis in the functional constraints" }

# A load as {pin x y}
proc load_point {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer on net, driving the loads given, at x y or at their middle
proc tree_buffer {net loads {x ""} {y ""}} {
  if {$x eq ""} {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / double([llength $loads]))}]
  }
  set name "[$net getName]_tree_[incr ::tree_buffers]"
  set buffer [odb::dbInst_create [ord::get_db_block] $::tree_master $name]
  set output [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$::tree_master getWidth] / 2}] [expr {$y - [$::tree_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# A load far from x y gets repeaters, one every branch length
proc reach {net load x y} {
  lassign $load iterm load_x load_y
  set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
  if {$length <= $::branch_length} { return $load }
  set step [expr {double($::branch_length) / $length}]
  set repeater [tree_buffer $net [list $load] [expr {round($load_x + ($x - $load_x) * $step)}] \
    [expr {round($load_y + ($y - $load_y) * $step)}]]
  return [reach $net $repeater $x $y]
}

proc build_tree {net loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1} { return [lindex $loads 0] }
  if {[llength $loads] <= $::group_loads && $width + $height <= $::group_span} {
    return [tree_buffer $net $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  set lower [build_tree $net [lrange $sorted 0 [expr {$half - 1}]]]
  set upper [build_tree $net [lrange $sorted $half end]]
  set x [expr {([lindex $lower 1] + [lindex $upper 1]) / 2}]
  set y [expr {([lindex $lower 2] + [lindex $upper 2]) / 2}]
  return [tree_buffer $net [list [reach $net $lower $x $y] [reach $net $upper $x $y]] $x $y]
}

foreach port $held {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set first $::tree_buffers

  # The port buffer that the flow gave a port stays, and the tree hangs on its output
  set port_buffer ""
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [repeater [[lindex $iterms 0] getInst]] eq "buffer"} {
    set port_buffer [[lindex $iterms 0] getInst]
    foreach iterm [$port_buffer getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
  }

  # Buffers that placement's repair already hung on the net come out, so the tree is built anew
  set strays {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[repeater $inst] ne "buffer" || [$inst getName] in $strays} continue
      lappend strays [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
  if {[llength $strays]} { remove_buffers {*}$strays }

  # Removal may keep either net of a buffer, so the net is looked up again
  set net [$bterm getNet]
  if {$port_buffer ne ""} {
    foreach iterm [$port_buffer getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [load_point $iterm] }
  }
  if {![llength $loads]} { error "held port $port drives nothing" }

  lassign [pin_point $bterm] pin_x pin_y
  set root [reach $net [build_tree $net $loads] $pin_x $pin_y]
  if {$port_buffer eq ""} {
    tree_buffer $net [list $root] $pin_x $pin_y
  } else {
    $port_buffer setLocation [expr {$pin_x - [[$port_buffer getMaster] getWidth] / 2}] $pin_y
  }
  puts "mode net $port: [llength $strays] buffers removed, [llength $loads] loads, [expr {$::tree_buffers - $first}] buffers"
}
