# Top global placement hook: edge units to their pins, then the top's scan chains

# Parser ports
# Each laneN_* port runs straight across the strip between its lane's pins and the die edge, on M5.
# The port buffers that the flow gives them would stand beside the lanes, where only M7 is free over a
# lane, and global routing overflowed on their wires (run cms-04). They are taken out, and the nets held
# from later repair, so that a parser port meets its lane pin with nothing between.
set parser_nets 0
set parser_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^lane\d+_} [$bterm getName]]} continue
  set net [$bterm getNet]
  incr parser_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getName] ni $parser_buffers} {
      lappend parser_buffers [$inst getName]
    }
  }
}
# remove_buffers with no names strips every buffer in the design, so an empty list is an error here
if {[llength $parser_buffers] == 0} { error "no port buffers found on the parser ports" }
remove_buffers {*}$parser_buffers
set left 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^lane\d+_} [$bterm getName]]} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr left }
  }
  $net setDoNotTouch 1
}
if {$left} { error "$left buffers left on the parser ports" }
puts "parser ports: [llength $parser_buffers] port buffers removed, $parser_nets nets held"

# The placer leaves the PHY port registers and the clock root wherever their fanout pulls them,
# which for sketch_port0 was the middle of the die. They are moved here, before legalization:
# each cell that meets a pin, through at most one port buffer, goes beside that pin, and the
# other cells of the unit go in a block on the same edge.
set block [ord::get_db_block]
set ::dbu_per_micron [expr {double([$block getDbUnitsPerMicron])}]
proc dbu {microns} { return [expr {round($microns * $::dbu_per_micron)}] }
set core [$block getCoreArea]

# Pin centre of a port
proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instances on a port's net, and on the far side of the port buffer and of the inverter that a scan
# flop's inverted output needs, up to three cells deep
proc port_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  if {$net eq "NULL"} { return $cells }
  set frontier [list $net]
  set seen [list $net]
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ni $cells} { lappend cells $inst }
        if {![regexp {BUF|^INV} [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
          set far [$other getNet]
          if {$far eq "NULL" || $far in $seen || [$far getSigType] ne "SIGNAL"} continue
          lappend seen $far
          lappend next $far
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# Sketch ports: unit, PHY ports, and the x of the cells' column
set units [list \
  u_sketch_port0 qdr0_* [expr {[$core xMin] + [dbu 1.0]}] 1 \
  u_sketch_port1 qdr1_* [expr {[$core xMax] - [dbu 3.0]}] -1]
foreach {unit ports column direction} $units {
  set moved [dict create]
  set ys {}
  foreach bterm [$block getBTerms] {
    if {![string match $ports [$bterm getName]] || [string match *_clk [$bterm getName]]} continue
    lassign [pin_point $bterm] x y
    lappend ys $y
    foreach inst [port_cells $bterm] {
      set name [$inst getName]
      if {[$inst isFixed] || [dict exists $moved $name]} continue
      if {![string match "${unit}.*" $name] && ![string match *BUF* [[$inst getMaster] getName]]} continue
      $inst setLocation $column $y
      dict set moved $name 1
    }
  }
  set middle [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # The rest of the unit, bar the hop registers, in a block of four columns beside the pins
  set index 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${unit}.*" $name] || [string match "*.hop_*" $name] || [dict exists $moved $name]} continue
    set x [expr {$column + $direction * [dbu [expr {3.0 + 2.2 * ($index % 4)}]]}]
    set y [expr {$middle + [dbu [expr {0.27 * ($index / 4) - 5.4}]]}]
    $inst setLocation $x $y
    incr index
  }
  puts "$unit: [dict size $moved] cells beside their pins, $index beside them"
}

# Clock root beside the core_clk pin, with the pin's input buffer
set clock_port [$block findBTerm core_clk]
lassign [pin_point $clock_port] pin_x pin_y
set root_cells [dict create]
foreach inst [concat [port_cells $clock_port] [$block getInsts]] {
  set name [$inst getName]
  if {[regexp {^u_clocking[.](u_root_mux[.]|u_half_mux[.]|u_half_divider)} $name]
      || ([string match *BUF* [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] eq [$clock_port getNet])} {
    dict set root_cells $name $inst
  }
}
set index 0
dict for {name inst} $root_cells {
  $inst setLocation [expr {$pin_x - [dbu [expr {2.0 + 1.5 * ($index % 3)}]]}] [expr {[$core yMin] + [dbu [expr {0.27 * ($index / 3)}]]}]
  incr index
}
puts "clock root: [dict keys $root_cells]"

source $::env(PROJECT_ROOT)/flow/cms/scan.tcl
