# Top clock tree set-up

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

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

# Half mux bypass
# In scan the half mux passes the root clock. The tree builder would follow the root clock through
# it and clone the mux, splitting the half clock, so its bypass input waits until the tree is built.
set mux [$block findInst u_clocking.u_half_mux.u_mux]
set bypass [$mux findITerm B1]
set ::half_bypass [list [$mux getName] [[$bypass getNet] getName]]
$bypass disconnect

# Mux drivers
# Both clock muxes are AO22x2 cells, which cannot drive a tree's root wire, so each drives the tree through one
# BUFx12 at its own output. The generated clocks stay on the muxes.
foreach mux_name {u_clocking.u_root_mux.u_mux u_clocking.u_half_mux.u_mux} {
  set mux [$block findInst $mux_name]
  set output [[$mux findITerm Y] getNet]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "${mux_name}_drive"]
  set driven [odb::dbNet_create $block "${mux_name}_drive_net"]
  $driven setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $mux} {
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
  lassign [$mux getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}
global_connect
detailed_placement
