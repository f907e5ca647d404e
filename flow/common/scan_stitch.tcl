# Scan chains stitched by location after global placement, QN to SI, so every chain inverts at each flop.
# Chains split the flops by x into equal halves (one band for each chain), and run as a serpentine of columns
# from the middle of the die outward. A chain never ends on a synchronizer's first stage, and its first and last flops
# are clocked from the clock port that the scan ports are timed against. Within a chain the flops of each clock tree
# run together, the main tree's split around the others, and a lockup latch (low-transparent, on the launching flop's
# clock) stands at every step from one tree to another, so that the later tree's capture cannot take the new bit.
#
# SCAN_IN_PORTS: chain inputs, one bit for each chain, lowest first (default scan_in)
# SCAN_OUT_PORTS: chain outputs, in the same order (default scan_out)
# SCAN_COLUMN_UM: width of one serpentine column (default 6)
# SCAN_NOT_LAST: instance name pattern that may not end a chain (default *stage1*)
# SCAN_PORT_CLOCK: clock input port of the flops at a chain's ends; empty for any (default core_clk)
# SCAN_PORT_BUFFER: buffer placed at each scan port (default BUFx2_ASAP7_75t_R)
# SCAN_LOCKUP: lockup latch cell, transparent while its clock is low (default DLLx1_ASAP7_75t_R)
# SCAN_OUT_GATE: two-input AND at each scan output, placed on the port (default AND2x2_ASAP7_75t_R)
# SCAN_TEST_PORT: the mode input that opens it (default test_mode)
#
# A chain's last flop holds data with no reset, so in functional mode its scan output stayed unknown after reset until
# the flop was first written (runs cms-09 and cms-10: to core edge 104 to 110 in most chains, 281 in two). Each scan
# output is therefore the AND of the chain's end and test_mode, low in functional mode and the chain in test mode, and
# a port buffer follows the gate, since no port may meet logic directly.

proc scan_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set in_base [scan_setting SCAN_IN_PORTS scan_in]
set out_base [scan_setting SCAN_OUT_PORTS scan_out]
set column [ord::microns_to_dbu [scan_setting SCAN_COLUMN_UM 6]]
set not_last [scan_setting SCAN_NOT_LAST *stage1*]
set port_clock [scan_setting SCAN_PORT_CLOCK core_clk]
set buffer_master [$db findMaster [scan_setting SCAN_PORT_BUFFER BUFx2_ASAP7_75t_R]]
set lockup_master [$db findMaster [scan_setting SCAN_LOCKUP DLLx1_ASAP7_75t_R]]
set gate_master [$db findMaster [scan_setting SCAN_OUT_GATE AND2x2_ASAP7_75t_R]]
if {$buffer_master eq "NULL" || $lockup_master eq "NULL" || $gate_master eq "NULL"} {
  utl::error FLW 914 "scan stitch: no port buffer, lockup cell or output gate in the library"
}
set test_port [$block findBTerm [scan_setting SCAN_TEST_PORT test_mode]]
if {$test_port eq "NULL" || [$test_port getNet] eq "NULL"} {
  utl::error FLW 915 "scan stitch: no net on the test mode port [scan_setting SCAN_TEST_PORT test_mode]"
}
set test_net [$test_port getNet]

# Chain ports
set scan_ins {}
set scan_outs {}
for {set i 0} {[$block findBTerm "$in_base\[$i\]"] ne "NULL"} {incr i} {
  lappend scan_ins [$block findBTerm "$in_base\[$i\]"]
  lappend scan_outs [$block findBTerm "$out_base\[$i\]"]
}
set chains [llength $scan_ins]
if {$chains == 0 || "NULL" in $scan_outs} {
  utl::error FLW 911 "scan stitch: ports $in_base and $out_base do not pair up"
}

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 912 "scan stitch: $count scan flops for $chains chains"
}

# The port at the root of a flop's clock, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set clock_in [$driver findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [$driver findITerm A]
    }
    if {$clock_in eq "NULL"} {
      return ""
    }
    set net [$clock_in getNet]
  }
  return ""
}

# The net at the root of a flop's clock tree: its clock net, traced back through buffers, inverters and clock gates.
# Flops whose roots differ are on different trees (at the top, the root mux's and the half mux's outputs).
proc tree_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set clock_in [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$clock_in eq "NULL" || [$clock_in getNet] eq "NULL"} {
        break
      }
      set net [$clock_in getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

# Removes a net that nothing reads any more, with the ties and buffers that only drove it
proc drop_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unread $input
    }
  }
}

# A buffer at a scan port, placed on the port
proc port_buffer {name bterm from_net to_net master} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  set box [lindex [$bterm getBPins] 0]
  set shape [$box getBBox]
  $buffer setLocation [$shape xMin] [$shape yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set per_chain [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$per_chain + ($chain < $extra ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size

  # Serpentine of columns for each clock tree, starting at the column nearest the middle
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set trees {}
  foreach flop $members {
    dict lappend trees [tree_root [lindex $flop 0]] $flop
  }
  set serpentines {}
  dict for {root tree_flops} $trees {
    set columns {}
    foreach flop $tree_flops {
      dict lappend columns [expr {[lindex $flop 1] / $column}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {abs([lindex $keys end] * $column - $middle) < abs([lindex $keys 0] * $column - $middle)} {
      set keys [lreverse $keys]
    }
    set upward 1
    set serpentine {}
    foreach key $keys {
      set column_flops [lsort -integer -index 2 [dict get $columns $key]]
      if {!$upward} {
        set column_flops [lreverse $column_flops]
      }
      lappend serpentine {*}$column_flops
      set upward [expr {!$upward}]
    }
    dict set serpentines $root $serpentine
  }

  # The main tree (the port clock's, else the largest) is split around the others, so that the chain starts and
  # ends on it and steps between trees twice for each other tree
  set main ""
  set main_score -1
  dict for {root serpentine} $serpentines {
    set score [llength $serpentine]
    if {$port_clock ne "" && [clock_root [lindex $serpentine 0 0]] eq $port_clock} {
      incr score $count
    }
    if {$score > $main_score} {
      set main $root
      set main_score $score
    }
  }
  set main_flops [dict get $serpentines $main]
  set half [expr {[llength $main_flops] / 2}]
  set ordered [lrange $main_flops 0 [expr {$half - 1}]]
  foreach root [lsort [dict keys $serpentines]] {
    if {$root ne $main} {
      lappend ordered {*}[dict get $serpentines $root]
    }
  }
  lappend ordered {*}[lrange $main_flops $half end]

  # Ends on the port clock, and never on a synchronizer's first stage
  set any_clock [expr {$port_clock eq ""}]
  for {set i 0} {$i < [llength $ordered] - 1} {incr i} {
    if {$any_clock || [clock_root [lindex $ordered $i 0]] eq $port_clock} {
      break
    }
  }
  set ordered [concat [list [lindex $ordered $i]] [lreplace $ordered $i $i]]
  set last [expr {[llength $ordered] - 1}]
  for {set i $last} {$i > 1} {incr i -1} {
    set inst [lindex $ordered $i 0]
    if {($any_clock || [clock_root $inst] eq $port_clock) && ![string match $not_last [$inst getName]]} {
      break
    }
  }
  set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]

  # Chain input through a port buffer
  set scan_in [lindex $scan_ins $chain]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $in_net
  }
  set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
  port_buffer "scan_chain${chain}_in_buffer" $scan_in $in_net $previous $buffer_master

  set previous_inst "NULL"
  set lockups 0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    if {$previous_inst ne "NULL" && [tree_root $previous_inst] ne [tree_root $inst]} {
      # Lockup latch on the launching flop's clock, placed at the launching flop
      set lockup [odb::dbInst_create $block $lockup_master "scan_chain${chain}_lockup_$lockups"]
      set held [odb::dbNet_create $block "scan_chain${chain}_lockup_${lockups}_q"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$lockup findITerm Q] connect $held
      lassign [$previous_inst getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      set previous $held
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous_inst $inst
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
  }

  # Chain output through a port buffer, in place of the tie that the RTL left there
  set scan_out [lindex $scan_outs $chain]
  set old_net [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    drop_unread $old_net
  }
  $scan_out connect $out_net
  set gate [odb::dbInst_create $block $gate_master "scan_chain${chain}_out_gate"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_net
  set gated [odb::dbNet_create $block "scan_chain${chain}_out_gated"]
  [$gate findITerm Y] connect $gated
  set shape [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [$shape xMin] [$shape yMin]
  $gate setPlacementStatus PLACED
  port_buffer "scan_chain${chain}_out_buffer" $scan_out $gated $out_net $buffer_master

  utl::info FLW 913 "scan stitch: chain $chain has [llength $ordered] flops, from [[lindex $ordered 0 0] getName]\
    to [[lindex $ordered end 0] getName], with $lockups lockup latches"
}
