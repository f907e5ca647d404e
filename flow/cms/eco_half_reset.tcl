# Functional ECO of the routed top: the half copy of the core reset holds until rot is even
#
# The mend of eco/ changes one register's next state, u_clocking.half_rst, from
#   rot_slot[0] ? core_rst_sync : half_rst
# to
#   rot_slot[0] ? core_rst_sync | (half_rst & rot[0]) : half_rst
# The register is an SDFH, so its QN holds ~half_rst, and its D comes from an OAI21 whose pin from the inverted
# synchronizer output loads the new value. That pin takes an OA21 of ~half_rst, ~rot[0] and the inverted
# synchronizer output instead. The top's database has no register named rot[0], since synthesis of the RTL before
# the mend merged it with a bloom group's slot register 110 um away, while the new synthesis keeps u_rotation.rot[0]
# apart, and sign-off's equivalence check pairs registers by name and by the value they store. So rot[0] is added as
# its own scan flop beside rot_slot[0], on the same clock net and scan enable. rot_slot[0]'s QN holds ~rot_slot[0],
# so an inverter gives rot[0]'s D, and rot[0]'s QN gives ~rot[0]. rot[0] joins the scan chain right after
# rot_slot[0], whose QN feeds its SI. Every other cell stays.
#
# The three cells are legalised with every other cell locked, and the database is written without fill. The ECO's
# other edits follow, and the ECO stage's route session (flow/cms/eco.tcl, ECO_STEP route) then routes every wire
# again inside the kept global-route guides, as after each patch round. An incremental route of the touched nets
# alone, with every other wire in place, went over the whole die in each iteration and stopped in its third on
# DRT-1231 at a scan pin that no edit touched (run cms-25). The script stops on any structure other than the one
# above.
#
# Settings: ECO_DB, ECO_OUT.

foreach name {ECO_DB ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
source $::env(FLOW_HOME)/scripts/util.tcl
source [file join [file dirname [info script]] eco_netlist.tcl]
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Objects
set reset_flop [only_inst {u_clocking.half_rst*}]
set sync_flop [only_inst {u_clocking.u_core_reset_sync.stage2*}]
set slot_flop [only_inst {u_rotation.rot_slot\\\[0\\\]*}]
set reset_n [[$reset_flop findITerm QN] getNet]
set sync_net [[$sync_flop findITerm QN] getNet]
set slot_n [[$slot_flop findITerm QN] getNet]
if {[$sync_net getName] ne "core_rst_now"} { error "the synchronizer drives [$sync_net getName], not core_rst_now" }

set gate [[driver [[$reset_flop findITerm D] getNet]] getInst]
if {![string match OAI21* [[$gate getMaster] getName]]} { error "half_rst's D comes from [[$gate getMaster] getName]" }
set load_pin ""
foreach pin {A1 A2} {
  lassign [source_of [[$gate findITerm $pin] getNet]] net inversions
  if {$net eq $sync_net && $inversions % 2 == 1} { set load_pin $pin }
}
if {$load_pin eq ""} { error "no pin of [$gate getName] takes the inverted synchronizer output" }

# The scan chain's next register after rot_slot[0]
set chain_next {}
foreach iterm [$slot_n getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend chain_next $iterm }
}
if {[llength $chain_next] != 1} { error "expected one scan input on rot_slot\[0\]'s QN, found [llength $chain_next]" }
set chain_next [lindex $chain_next 0]
puts "half_rst QN [$reset_n getName], core_rst_now [$sync_net getName],\
  rot_slot\[0\] QN [$slot_n getName] with [[$chain_next getInst] getName] next in its chain,\
  load pin [$gate getName]/$load_pin"

# Edits
remove_fillers
set old_net [[$gate findITerm $load_pin] getNet]
set tech [ord::get_db]
set hold_master [$tech findMaster OA21x2_ASAP7_75t_R]
set inverter_master [$tech findMaster INVx1_ASAP7_75t_R]
set parity_master [$slot_flop getMaster]
if {$hold_master eq "NULL" || $inverter_master eq "NULL"} { error "the ECO's cells are missing from the libraries" }

set hold_gate [odb::dbInst_create $block $hold_master eco_half_rst_hold]
set inverter [odb::dbInst_create $block $inverter_master eco_rot_slot_odd]
set parity_flop [odb::dbInst_create $block $parity_master {u_rotation.rot\[0\]$_DFF_P_}]
set hold_net [odb::dbNet_create $block eco_half_rst_hold_net]
set slot_net [odb::dbNet_create $block eco_rot_slot_odd_net]
set parity_n [odb::dbNet_create $block eco_rot_even]

[$gate findITerm $load_pin] disconnect
[$gate findITerm $load_pin] connect $hold_net
[$hold_gate findITerm Y] connect $hold_net
[$hold_gate findITerm A1] connect $reset_n
[$hold_gate findITerm A2] connect $parity_n
[$hold_gate findITerm B] connect $old_net
[$inverter findITerm A] connect $slot_n
[$inverter findITerm Y] connect $slot_net
foreach pin {CLK SE} {
  [$parity_flop findITerm $pin] connect [[$slot_flop findITerm $pin] getNet]
}
[$parity_flop findITerm D] connect $slot_net
[$parity_flop findITerm SI] connect $slot_n
[$parity_flop findITerm QN] connect $parity_n
$chain_next disconnect
$chain_next connect $parity_n
set added [list $hold_gate $inverter $parity_flop]
foreach inst $added { connect_supply $inst }

# Places: the gate beside the OAI21, rot[0] and its inverter beside rot_slot[0]
lassign [xy $gate] gx gy
lassign [xy $slot_flop] sx sy
$hold_gate setLocation $gx $gy
$inverter setLocation $sx $sy
$parity_flop setLocation $sx $sy
legalize_added $added

write_db $::env(ECO_OUT)
