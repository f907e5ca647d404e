# Clock-tree edits by database, shared by the levels' clock-tree hooks

# delay_chain: puts a chain of LENGTH BUFx12 cells, placed at X Y, between ROOT and the loads given, which leave
# ROOT for the chain's end. Returns the chain's last net. insert_buffer fails on the tree's estimated parasitics,
# so the chain is built in the database.
proc delay_chain {root loads length x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set driven $root
  for {set stage 0} {$stage < $length} {incr stage} {
    set buffer [odb::dbInst_create $block $master core_delay_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block core_delay_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $net
    set driven $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  return $driven
}

# nearest_iterm: the pin of ITERMS nearest X Y (database units, Manhattan), and its distance in um
proc nearest_iterm {iterms x y} {
  set best ""
  set best_distance 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# location_groups: ITERMS split into groups of at most SIZE, in order of x, for a strip that is much wider than tall
proc location_groups {iterms size} {
  set sorted [lsort -real -index 0 [lmap iterm $iterms {list [lindex [$iterm getAvgXY] 1] $iterm}]]
  set count [expr {int(ceil([llength $sorted] / double($size)))}]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $sorted] / $count}]
    set last [expr {($group + 1) * [llength $sorted] / $count - 1}]
    lappend groups [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
  }
  return $groups
}

# buffer_loads: moves LOADS of NET to a new buffer of MASTER named NAME, placed at their centre of gravity or at X Y
# when given. Returns the buffer's input pin. Placement is left to the next detailed_placement.
proc buffer_loads {net loads master name {x ""} {y ""}} {
  set block [ord::get_db_block]
  if {$x eq ""} {
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found ix iy
      set x [expr {$x + $ix / double([llength $loads])}]
      set y [expr {$y + $iy / double([llength $loads])}]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return [$buffer findITerm A]
}

# flatten_tree: removes the buffers that NET feeds, directly or through other buffers, with the tree builder's dummy
# loads (clkload*), and hangs the loads that were behind them on NET. Returns the count removed.
proc flatten_tree {net} {
  set removed 0
  set pending 1
  while {$pending} {
    set pending 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {![string match BUF* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {![$load isInputSignal]} continue
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed
      set pending 1
      break
    }
  }
  return $removed
}
