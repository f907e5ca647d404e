# Top clock branches built by database: a local tree for a group of sinks, and a chain of BUFx12 from a tree net to it
#
# The tree builder spans one H-tree over all the sinks of a net. The top's half clock has register columns at both
# die edges beside the QDR pins, and its tree reached them by going the wrong way across the die first (run cms-05,
# ten tree stages and four wire repeaters to the west column). The lanes' clock pins hang at the die edges too.
# Such sinks are held off the tree and reach it here through branches of BUFx16f, one every 120 um. With the
# tree's BUFx12 every 60 um a branch stage took 35 to 50 ps at SS for 60 um (run cms-06), mostly in the buffer; with
# the longer spacing the branch to the farthest lane arrived 90 ps earlier at the tree stage.

set ::branch_master BUFx16f_ASAP7_75t_L
set ::branch_spacing_um 120.0
set ::branch_leaf_size 12

proc branch_buffer {name x y input {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} { set master $::branch_master }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$input ne ""} { [$buffer findITerm A] connect $input }
  [$buffer findITerm Y] connect $net
  return $buffer
}

# local_tree: drives the clock pins ITERMS from one buffer named PREFIX_drive at their centroid, through leaf
# buffers of at most branch_leaf_size pins each when there are more than that. The pins are cut into leaves in
# order along the group's longer side. Returns the drive buffer, whose input is left for the branch.
proc local_tree {prefix iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set drive [branch_buffer ${prefix}_drive $cx $cy ""]
  set drive_net [[$drive findITerm Y] getNet]
  if {[llength $iterms] <= $::branch_leaf_size} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $drive_net
    }
    return $drive
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$span_y > $span_x ? 2 : 1}] $points]
  set leaves [expr {int(ceil([llength $points] / double($::branch_leaf_size)))}]
  set per_leaf [expr {int(ceil([llength $points] / double($leaves)))}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set chunk [lrange $points [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    if {![llength $chunk]} break
    set lx [expr {[tcl::mathop::+ {*}[lmap point $chunk {lindex $point 1}]] / double([llength $chunk])}]
    set ly [expr {[tcl::mathop::+ {*}[lmap point $chunk {lindex $point 2}]] / double([llength $chunk])}]
    set buffer [branch_buffer ${prefix}_leaf_$leaf $lx $ly $drive_net]
    foreach point $chunk {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
  }
  return $drive
}

# branch_path: corner points of the branch's route from X0 Y0 to X1 Y1 (database units): up or down first, then
# across, then to the end. A run across the PLL keep-out is lifted above it, since no row lies there.
proc branch_path {x0 y0 x1 y1} {
  set level $y1
  set keepout $::branch_keepout
  if {$keepout ne ""} {
    lassign $keepout kx1 ky1 kx2 ky2
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    if {$level < $ky2 + [ord::microns_to_dbu 10.0] && $right > $kx1 && $left < $kx2} {
      set level [expr {$ky2 + [ord::microns_to_dbu 10.0]}]
    }
  }
  return [list [list $x0 $y0] [list $x0 $level] [list $x1 $level] [list $x1 $y1]]
}

# branch_chain: branch buffers named PREFIX_chain_N, the first at the driver of SOURCE and then every
# branch_spacing_um along the route to the pin LOAD, which the chain's last net then drives. Returns the chain's
# buffers, first to last.
proc branch_chain {prefix source load} {
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "branch source [$source getName] has no driver" }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set spacing [ord::microns_to_dbu $::branch_spacing_um]
  set corners [branch_path $x0 $y0 $x1 $y1]
  # The first buffer stands at the source, so that the branches that leave one root share only a short wire
  set points {}
  set carried $spacing
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] ax ay
    lassign [lindex $corners $i] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set at [expr {$spacing - $carried}]
    while {$at < $length} {
      set fraction [expr {double($at) / $length}]
      lappend points [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
      set at [expr {$at + $spacing}]
    }
    set carried [expr {$length - ($at - $spacing)}]
  }
  set buffers {}
  set net $source
  set index 0
  foreach point $points {
    set buffer [branch_buffer ${prefix}_chain_$index {*}$point $net]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
    incr index
  }
  $load disconnect
  $load connect $net
  return $buffers
}

# branch_delay: puts COUNT more BUFx12 beside the driver of SOURCE, between SOURCE and the first load of the
# branch whose first pin FIRST is, so that a branch that arrives early waits at its root.
proc branch_delay {prefix first count} {
  set source [$first getNet]
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  lassign [$driver getAvgXY] found x y
  set net $source
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_wait_$::branch_waits
    incr ::branch_waits
    set buffer [branch_buffer $name $x $y $net]
    set net [[$buffer findITerm Y] getNet]
  }
  $first disconnect
  $first connect $net
  if {$count > 0} {
    # the new first pin of the branch is the input of the wait buffer on SOURCE
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [string match ${prefix}_wait_* [[$iterm getInst] getName]]} { set first $iterm }
    }
  }
  return $first
}
set ::branch_waits 0

# settle_branches: BRANCHES is a list of {prefix first_pin sta_sink_pins target_ps}. Each branch that arrives
# early at its sinks (mean late arrival) by more than half a stage gets wait stages at its root, in up to four
# rounds, with the stage delay read from the previous round. Returns the list with each branch's arrival.
proc settle_branches {branches} {
  set stage 25.0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set added 0
    set next {}
    set measured {}
    foreach branch $branches {
      lassign $branch prefix first pins target
      set arrival [branch_arrival $pins]
      set deficit [expr {$target - $arrival}]
      set count [expr {$deficit > $stage / 2.0 ? int(round($deficit / $stage)) : 0}]
      if {$count > 0} {
        set first [branch_delay $prefix $first $count]
        incr added $count
      }
      lappend next [list $prefix $first $pins $target $arrival $count]
    }
    set branches [lmap branch $next {lrange $branch 0 3}]
    if {$added == 0} break
    # the stage delay from this round's additions
    estimate_parasitics -placement
    set gained 0.0
    set stages 0
    foreach branch $next {
      lassign $branch prefix first pins target before count
      if {$count == 0} continue
      set gained [expr {$gained + [branch_arrival $pins] - $before}]
      incr stages $count
    }
    if {$stages > 0 && $gained / $stages > 5.0} { set stage [expr {$gained / $stages}] }
  }
  estimate_parasitics -placement
  set result {}
  foreach branch $branches {
    lassign $branch prefix first pins target
    lappend result [list $prefix [branch_arrival $pins] $target]
  }
  return $result
}

proc branch_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || ![string is double $value]} { error "no clock arrival at $pin" }
    lappend arrivals $value
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
