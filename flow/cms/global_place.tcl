# Top global placement hook: port buffers and edge registers to their pins, the top's scan chains,
# then buffer trees on the mode nets

set block [ord::get_db_block]
set ::dbu_per_micron [expr {double([$block getDbUnitsPerMicron])}]
proc dbu {microns} { return [expr {round($microns * $::dbu_per_micron)}] }
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Pin centre of a port
proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer, inverter or neither, from the cell's Liberty
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::repeater_kind($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::repeater_kind($master) ""
    if {$cell ne "" && [get_property $cell is_buffer]} { set ::repeater_kind($master) buffer }
    if {$cell ne "" && [get_property $cell is_inverter]} { set ::repeater_kind($master) inverter }
  }
  return $::repeater_kind($master)
}

# A flop or latch: a standard cell with a clock pin
proc register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Buffers and inverters on the way in from a port, nearest first, and the pins of the other cells
# where that way ends
proc port_path {bterm} {
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set chain {}
  set ends {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[repeater $inst] eq ""} {
        lappend ends $iterm
        continue
      }
      if {$inst in $chain} continue
      lappend chain $inst
      foreach other [$inst getITerms] {
        if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
        if {$inward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
      }
    }
  }
  return [list $chain $ends]
}

# Parser port buffers
# Each laneN_* port keeps the port buffer that the flow gave it, placed in the band of rows between
# its die pin and its lane pin, which are in line. In run cms-04 the placer put these buffers beside
# the lanes, where only M7 is free, and global routing overflowed. Neighbouring pins are 0.336 um
# apart, so the buffers take turns over four rows of the band.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set band_rows 4
set parser_ports 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {![regexp {^lane\d+_} [$bterm getName]]} continue
  lassign [port_path $bterm] chain ends
  if {![llength $chain]} {
    lappend unbuffered [$bterm getName]
    continue
  }
  lassign [pin_point $bterm] x y
  set row [expr {$parser_ports % $band_rows}]
  foreach inst $chain {
    set row_y [expr {$y > $die_middle ? [$core yMax] - ($row + 1) * $row_height : [$core yMin] + $row * $row_height}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $row_y
    incr row
  }
  incr parser_ports
}
if {[llength $unbuffered]} { error "[llength $unbuffered] parser ports have no port buffer, [lrange $unbuffered 0 3]" }
puts "parser ports: $parser_ports port buffers placed in the band between pin and lane"

# PHY port registers
# Every qdrN_* port's register goes beside its pin, with the inverter that a scan flop's QN output
# needs and the port buffer in between. The placer puts such an inverter by its other loads: in run
# cms-06 the one after qdr0_wr_data[5]'s register stood 430 um away, beside the sketch window that
# reads the same bit, and the port's path went there and back through 1.15 ns of repeaters. The
# buffers that timing-driven placement left on these paths are removed first.
set phy_ports {}
set owners [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^qdr(\d)_} $name -> row] || [string match *_clk $name]} continue
  lassign [port_path $bterm] chain ends
  set registers {}
  foreach iterm $ends {
    if {[register [$iterm getInst]]} { lappend registers [[$iterm getInst] getName] }
  }
  if {![llength $registers]} { error "$name meets no register through buffers and inverters" }
  foreach register $registers {
    if {![dict exists $owners $register] || $row ni [dict get $owners $register]} { dict lappend owners $register $row }
  }
  lappend phy_ports $bterm $registers
}

# The RTL keeps each PHY's port registers apart, since a register that drives both PHYs cannot sit
# beside both pins
dict for {register rows} $owners {
  if {[llength $rows] > 1} { error "$register drives the ports of both PHYs" }
}

# Every buffer on the way in but the port buffer. remove_buffers with no names strips every
# buffer in the design.
set strays {}
foreach {bterm registers} $phy_ports {
  foreach inst [lrange [lindex [port_path $bterm] 0] 1 end] {
    if {[repeater $inst] eq "buffer" && [$inst getName] ni $strays} { lappend strays [$inst getName] }
  }
}
if {[llength $strays]} { remove_buffers {*}$strays }

set moved [dict create]
foreach {bterm registers} $phy_ports {
  lassign [pin_point $bterm] pin_x pin_y
  lassign [port_path $bterm] chain ends
  set cells $chain
  foreach iterm $ends { lappend cells [$iterm getInst] }
  set west [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2}]
  set offset [dbu 0.5]
  foreach inst $cells {
    if {[dict exists $moved [$inst getName]]} continue
    set width [[$inst getMaster] getWidth]
    set x [expr {$west ? [$core xMin] + $offset : [$core xMax] - $offset - $width}]
    $inst setLocation $x [expr {$pin_y - $row_height / 2}]
    dict set moved [$inst getName] 1
    set offset [expr {$offset + $width + [dbu 0.3]}]
  }
}
puts "PHY ports: [expr {[llength $phy_ports] / 2}] with their registers beside the pin, [llength $strays] buffers removed"

# The rest of each sketch port, bar the hop registers, in a block of four columns beside its pins
foreach {unit ports column direction} [list \
    u_sketch_port0 qdr0_* [expr {[$core xMin] + [dbu 6.0]}] 1 \
    u_sketch_port1 qdr1_* [expr {[$core xMax] - [dbu 8.0]}] -1] {
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match $ports [$bterm getName]]} { lappend ys [lindex [pin_point $bterm] 1] }
  }
  set middle [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set index 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${unit}.*" $name] || [string match "*.hop_*" $name] || [dict exists $moved $name]} continue
    set x [expr {$column + $direction * [dbu [expr {2.2 * ($index % 4)}]]}]
    set y [expr {$middle + [dbu [expr {0.27 * ($index / 4) - 5.4}]]}]
    $inst setLocation $x $y
    dict set moved $name 1
    incr index
  }
  puts "$unit: $index more cells beside its pins"
}

# Scan enables of the edge registers
# Timing-driven placement built scan_en's tree for where these registers stood before they moved,
# which left their enables far from its last buffers (-338 ps into the half clock at SS on a trial
# run). The registers on each edge get a branch of their own from the scan_en port buffer, and
# repair buffers it.
set enable_root [[$block findBTerm scan_en] getNet]
set enable_buffer [lindex [lindex [port_path [$block findBTerm scan_en]] 0] 0]
if {$enable_buffer ne ""} {
  foreach iterm [$enable_buffer getITerms] {
    if {[$iterm isOutputSignal]} { set enable_root [$iterm getNet] }
  }
}
set edge_reach [dbu 30.0]
foreach side {west east} {
  set enables {}
  dict for {name flag} $moved {
    set inst [$block findInst $name]
    if {![register $inst] || [set enable [$inst findITerm SE]] eq "NULL" || [$enable getNet] eq "NULL"} continue
    set x [lindex [$inst getLocation] 0]
    if {$side eq "west" ? $x < [$core xMin] + $edge_reach : $x > [$core xMax] - $edge_reach} { lappend enables $enable }
  }
  if {![llength $enables]} continue
  set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] scan_en_${side}_edge]
  # The net must not share the buffer's name: with both in the SPEF's name map, sign-off found the net's
  # parasitics only in part (run cms-08)
  set branch [odb::dbNet_create $block scan_en_${side}_edge_net]
  set ys {}
  foreach enable $enables {
    $enable disconnect
    $enable connect $branch
    lappend ys [lindex [[$enable getInst] getLocation] 1]
  }
  [$branch_buffer findITerm A] connect $enable_root
  [$branch_buffer findITerm Y] connect $branch
  set x [expr {$side eq "west" ? [$core xMin] + [dbu 15.0] : [$core xMax] - [dbu 15.0]}]
  $branch_buffer setLocation $x [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $branch_buffer setPlacementStatus PLACED
  puts "scan_en: [llength $enables] edge registers on the $side branch"
}

# Clock root beside the core_clk pin, with the pin's input buffer
set clock_port [$block findBTerm core_clk]
lassign [pin_point $clock_port] pin_x pin_y
set root_cells [dict create]
foreach inst [$block getInsts] {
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
source $::env(PROJECT_ROOT)/flow/cms/mode_nets.tcl
