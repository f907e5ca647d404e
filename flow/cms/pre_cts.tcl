# Top clock tree set-up

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on the lanes' macro tree, clocked well before the flops
# around them. Their clock pins are left off the tree here and joined to the register tree after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins held off the tree: [llength $::sram_clock_pins]"
