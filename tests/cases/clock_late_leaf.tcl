# One core flop of the lane gets two delay cells in front of its clock pin, which puts it past the skew limit

set block [ord::get_db_block]
set late_flop ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match u_ingress.held_key* [get_full_name $pin]]} {
    set late_flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    break
  }
}
if {$late_flop eq ""} { error "no u_ingress.held_key flop to delay" }

set clock_pin [$late_flop findITerm CLK]
set driven [$clock_pin getNet]
$clock_pin disconnect
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
lassign [$late_flop getLocation] x y
for {set stage 0} {$stage < 2} {incr stage} {
  set delay_cell [odb::dbInst_create $block $delay_master late_leaf_$stage]
  $delay_cell setLocation $x $y
  $delay_cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block late_leaf_net_$stage]
  $net setSigType CLOCK
  [$delay_cell findITerm A] connect $driven
  [$delay_cell findITerm Y] connect $net
  set driven $net
}
$clock_pin connect $driven
estimate_parasitics -placement
puts "test case: [$late_flop getName] clocked through two HB4xp67 delay cells"
