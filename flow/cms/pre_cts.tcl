# Top clock tree set-up

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# Tree builder settings, which the stage reads after this hook: BUFx12 alone, since the BUFx8 levels took 45 to 65 ps
# a stage at SS. In probe runs of the tree alone on the cms-05 placement, with placement wires at the platform's clock
# RC, the core registers' latest arrival at SS fell from 1,079 ps (stock settings) to 961 with a repeater every
# 60 um, and with the edge branches below from 898 to 863 with BUFx12 alone. A repeater every 100 um changed the
# mean by 3 ps on the cms-06 placement and is kept with the clock gate copies below, which were judged with it.
set ::env(CTS_BUF_LIST) BUFx12_ASAP7_75t_L
set ::env(CTS_BUF_DISTANCE) 100

# Sinks held off the tree
# The tree builder would put the SRAMs, the lanes and the lockup latches on one macro tree, and
# delay the register tree to balance it. The SRAMs join the register tree after it, each lane's clock
# pin joins the core tree where the arrival is early by the lane's own insertion delay, and each
# lockup latch takes its launching flop's leaf.
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { set pin [$inst findITerm clk] }
    lucca_lane { set pin [$inst findITerm core_clk] }
    default {
      if {![string match scan_chain*_lockup_* [$inst getName]]} continue
      set pin [$inst findITerm CLK]
    }
  }
  lappend ::held_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock pins held off the tree: [llength $::held_clock_pins]"

# Forwarded parser clocks
# With no port buffer, each lane's pclk net carries both the lane's quarter clock (on its pclk pin) and the
# forwarded copy (on the parser port), and the tree builder stops on the second clock of a net (CTS-0114). The
# net is a short wire to the port and back into the lane's qclk pin and gets no tree, so the forwarded copies
# are taken out here; the hook after the tree reads the whole SDC again.
set forwarded [get_clocks -quiet lane*_pclk]
if {[llength $forwarded] != 8} { error "expected eight forwarded parser clocks, found [llength $forwarded]" }
delete_generated_clock $forwarded

# Half mux bypass
# In scan the half mux passes the root clock. The tree builder would follow the root clock through
# it and clone the mux, splitting the half clock, so its bypass input waits until the tree is built.
set mux [$block findInst u_clocking.u_half_mux.u_mux]
set bypass [$mux findITerm B1]
set ::half_bypass [list [$mux getName] [[$bypass getNet] getName]]
$bypass disconnect

# Clock gate copies
# The sample and answer gates each clock registers beside all eight lanes, so their subtrees spanned the die, and
# the tree builder delayed the whole register tree by three buffers to match them (run cms-06). Each gate is
# copied once for each of eight regions, two rows of four columns with equal register counts, and each copy
# stands at its registers' centre with the original's clock, enable and test inputs.
set gate_outputs {}
foreach gate_name {u_request_sample.u_sample_gate.u_icg u_lane_answers.u_answer_gate.u_icg} {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { error "no clock gate $gate_name" }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set rows [list [lmap sink $sinks {if {[lindex $sink 2] < $core_middle} {set sink} else continue}] \
    [lmap sink $sinks {if {[lindex $sink 2] >= $core_middle} {set sink} else continue}]]
  set copy 0
  foreach row $rows {
    set row [lsort -integer -index 1 $row]
    set per_region [expr {int(ceil([llength $row] / 4.0))}]
    for {set start 0} {$start < [llength $row]} {incr start $per_region} {
      set region [lrange $row $start [expr {$start + $per_region - 1}]]
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $region {lindex $sink 1}]] / [llength $region]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $region {lindex $sink 2}]] / [llength $region]}]
      set copy_name ${gate_name}_copy$copy
      set copy_inst [odb::dbInst_create $block [$gate getMaster] $copy_name]
      foreach pin {CLK ENA SE} {
        [$copy_inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block ${copy_name}_gclk]
      $copy_net setSigType CLOCK
      [$copy_inst findITerm GCLK] connect $copy_net
      foreach sink $region {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy_inst setLocation $cx $cy
      $copy_inst setPlacementStatus PLACED
      lappend gate_outputs $copy_name GCLK
      incr copy
    }
  }
  odb::dbInst_destroy $gate
  if {![llength [$gated getITerms]] && ![llength [$gated getBTerms]]} { odb::dbNet_destroy $gated }
  puts "$gate_name: $copy copies for [llength $sinks] registers"
}

# Drivers
# Both clock muxes are AO22x2 cells and the clock gates ICGx1 cells, which cannot drive a tree's root wire (the
# sample gate's output rose in 280 ps at SS on its wire, run cms-05). Each drives its tree through one BUFx12 at
# its own output. The generated clocks stay on the muxes.
foreach {gate_name output_pin} [concat {
  u_clocking.u_root_mux.u_mux Y
  u_clocking.u_half_mux.u_mux Y
} $gate_outputs] {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { error "no clock cell $gate_name" }
  set output [[$gate findITerm $output_pin] getNet]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "${gate_name}_drive"]
  set driven [odb::dbNet_create $block "${gate_name}_drive_net"]
  $driven setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $driven
  }
  [$driver findITerm A] connect $output
  [$driver findITerm Y] connect $driven
  lassign [$gate getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

# Forwarded clocks
# The port buffers of qdr0_clk, qdr1_clk and axi_clk would make a macro tree of their own across the die. They
# are held off the tree and take a half-tree leaf beside their pins after it.
set ::forwarded_buffers {}
foreach port {qdr0_clk qdr1_clk axi_clk} {
  set port_driver ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} { error "no port buffer drives $port" }
  lappend ::forwarded_buffers [list $port [$port_driver getName]]
  [$port_driver findITerm A] disconnect
}

# Edge groups
# Registers within 60 um of the core's west or east edge (the QDR port registers, beside their pins) are held
# off the tree, which would span the die to reach them, and get a local tree and a branch of their own after it.
# So are the registers in the channel west of the PLL keep-out, between the south lanes and the keep-out and below
# its top, beside the clock root: the tree builder fed them from the keep-out's east side, straight through it, and
# the router took those nets round over its top (run cms-17, 160 and 218 ps a stage at FF). Bridged round the
# keep-out, they still came about 110 ps after their domain's mean at FF (run cms-18), since the tree was balanced
# on the straight estimate. Their branch leaves the root on the keep-out's own side and waits there for the mean.
set core_box [$block getCoreArea]
set edge_reach [ord::microns_to_dbu 60.0]
set channel_box ""
set largest 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {$area > $largest} {
    set largest $area
    set channel_box [list [expr {[$box xMin] - $edge_reach}] [$box xMin] [$box yMax]]
  }
}
if {$channel_box eq ""} { error "no placement blockage for the keep-out" }
lassign $channel_box channel_west channel_east channel_top
set ::edge_groups {}
foreach {domain net_name} {core u_clocking.u_root_mux.u_mux_drive_net half u_clocking.u_half_mux.u_mux_drive_net} {
  set west {}
  set east {}
  set keepout {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match *divider* [$inst getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {$x < [$core_box xMin] + $edge_reach} {
      lappend west [list [$inst getName] [[$iterm getMTerm] getName]]
    } elseif {$x > [$core_box xMax] - $edge_reach} {
      lappend east [list [$inst getName] [[$iterm getMTerm] getName]]
    } elseif {$x >= $channel_west && $x < $channel_east && $y < $channel_top} {
      lappend keepout [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach side {west east keepout} {
    set members [set $side]
    if {![llength $members]} continue
    foreach member $members {
      lassign $member name pin
      [[$block findInst $name] findITerm $pin] disconnect
    }
    lappend ::edge_groups [list ${domain}_${side}_edge $domain $members]
    puts "$domain clock, $side [expr {$side eq "keepout" ? "channel" : "edge"}]: [llength $members] registers held off the tree"
  }
}
global_connect
detailed_placement
