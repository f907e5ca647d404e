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
