# Netlist queries and legalisation shared by the functional ECO's edits of the routed top

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The source of a net behind buffers and inverters, and the number of inverters passed
proc source_of {net} {
  set inversions 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} { return [list $net $inversions] }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[[$iterm getInst] findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[[$iterm getInst] findITerm A] getNet]
      incr inversions
    } else {
      return [list $net $inversions]
    }
  }
}

proc only_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} { error "expected one instance like $pattern, found [llength $found]" }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc xy {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc connect_supply {inst} {
  set block [ord::get_db_block]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}

# New cells are legalised with every other cell locked, so that nothing else moves
proc legalize_added {added} {
  foreach inst $added { $inst setPlacementStatus PLACED }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach inst $added {
    lassign [xy $inst] x y
    puts [format "placed %s (%s) at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] \
      [expr {$y / 1000.0}]]
  }
}
