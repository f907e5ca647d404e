# Functional ECO of the routed top: the top's four scan chains balanced again after rot[0] joins chain 17
#
# rot[0] leaves chain 17 one flop longer than chains 16 and 18 and two longer than chain 19. No flop of chain 17
# stands within 8 um of a flop of chain 19 on the same clock leaf, so one flop moves from chain 17 to chain 18 and one
# from chain 18 to chain 19. Each moving flop has both chain neighbours on its own leaf net and plain links to them,
# and goes in right after a flop of the other chain on the same leaf, whose next link is also plain, so that no step
# of either chain crosses a clock tree or gains a long wire. Of the candidates the closest pair is taken, then the
# first by name. A moving flop's neighbours are joined to each other. Synchronizer stages stay where they are.
#
# Settings: ECO_DB, ECO_OUT.

foreach name {ECO_DB ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
source $::env(FLOW_HOME)/scripts/util.tcl
source [file join [file dirname [info script]] eco_netlist.tcl]
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Scan inputs that a net reaches through buffers, inverters and lockup latches
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master] || ([string match DLL* $master] && $pin eq "D")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend sinks {*}[scan_sinks [$out getNet]] }
      }
    } elseif {$pin eq "SI"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A chain's flops in order from its scan input, each with whether its SI sits on the previous QN net itself
proc chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} break
    set si [lindex $sinks 0]
    lappend flops [list [$si getInst] [expr {[$si getNet] eq $net}]]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return $flops
}

proc leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc lengths {} {
  return [lmap index {16 17 18 19} {llength [chain $index]}]
}

proc move_one {from to} {
  set source [chain $from]
  set target [chain $to]

  # Flops that can leave: both neighbours on the same leaf, both links plain
  set movable {}
  for {set i 1} {$i < [llength $source] - 1} {incr i} {
    lassign [lindex $source [expr {$i - 1}]] previous
    lassign [lindex $source $i] flop flop_plain
    lassign [lindex $source [expr {$i + 1}]] next next_plain
    if {!$flop_plain || !$next_plain || [string match *sync* [$flop getName]]} continue
    if {[leaf $previous] ne [leaf $flop] || [leaf $next] ne [leaf $flop]} continue
    lappend movable [list $flop $previous $next]
  }

  # Places in the other chain: after a flop whose next link is plain and on the same leaf
  set places {}
  for {set i 0} {$i < [llength $target] - 1} {incr i} {
    lassign [lindex $target $i] after
    lassign [lindex $target [expr {$i + 1}]] before before_plain
    if {!$before_plain || [leaf $after] ne [leaf $before]} continue
    lappend places [list $after $before]
  }

  set pairs {}
  foreach entry $movable {
    lassign $entry flop
    lassign [xy $flop] fx fy
    foreach place $places {
      lassign $place after
      if {[leaf $after] ne [leaf $flop]} continue
      lassign [xy $after] ax ay
      set distance [expr {abs($fx - $ax) + abs($fy - $ay)}]
      if {$distance <= 8000} { lappend pairs [list $distance [$flop getName] [$after getName] $entry $place] }
    }
  }
  if {![llength $pairs]} { error "no flop of chain $from stands within 8 um of a place in chain $to on its leaf" }
  lassign [lindex [lsort -integer -index 0 [lsort -index 1 [lsort -index 2 $pairs]]] 0] distance - - entry place
  lassign $entry flop previous next
  lassign $place after before

  # Out of its chain, then in after the other chain's flop
  set flop_si [$flop findITerm SI]
  set next_si [$next findITerm SI]
  set before_si [$before findITerm SI]
  $next_si disconnect
  $next_si connect [[$previous findITerm QN] getNet]
  $flop_si disconnect
  $flop_si connect [[$after findITerm QN] getNet]
  $before_si disconnect
  $before_si connect [[$flop findITerm QN] getNet]
  puts [format "chain %d to %d: %s after %s (%.2f um), before %s; %s now before %s" $from $to [$flop getName] \
    [$after getName] [expr {$distance / 1000.0}] [$before getName] [$previous getName] [$next getName]]
}

puts "chains 16 to 19 before: [lengths]"
move_one 17 18
move_one 18 19
set after [lengths]
puts "chains 16 to 19 after: $after"
if {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after] > 1} { error "chains still unbalanced: $after" }

write_db $::env(ECO_OUT)
