# Functional ECO of the routed top: epoch_ctrl ignores the scrub progress pulses while half_rst is set
#
# The mend of eco/ takes each of sketch_update's three progress registers (startup_done, scrub_pass_start and
# scrub_pass_done) into epoch_ctrl as value & ~half_rst, for its edge register and its edge alike. Each register is
# an SDFH, so its QN holds the inverted value, and in the routed top a chain of hold buffers and one inverter turns it
# back into the true value, which feeds every functional load. An AND2 of that true value and ~half_rst now stands at
# the inverter's output and takes over its loads. The scan input that the QN also feeds stays on the ungated side.
#
# ~half_rst comes from a buffer of its own on half_rst's QN, beside the gates. The copies of that QN in the half reset's
# buffer tree arrive up to five buffers and 340 ps later, and the nearest of them left the path through startup_done's
# gate into seed_term's load enable 147.8 ps short of setup at SS (placement estimate), where the path from
# startup_done itself has 53.7 ps to spare.
#
# The four cells are legalised with every other cell locked. The script stops on any structure other than the one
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

# Every net behind a net through buffers, with the inverters met on the way
proc buffer_tree {net} {
  set nets [list $net]
  set inverters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lassign [buffer_tree [[$inst findITerm Y] getNet]] more found
      lappend nets {*}$more
      lappend inverters {*}$found
    } elseif {[string match INV* $master]} {
      lappend inverters $inst
    }
  }
  return [list $nets $inverters]
}

# ~half_rst for the gates
set reset_flop [only_inst {u_clocking.half_rst*}]
set tech [ord::get_db]
set and_master [$tech findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$tech findMaster BUFx2_ASAP7_75t_R]
if {$and_master eq "NULL" || $buffer_master eq "NULL"} { error "the ECO's cells are missing from the libraries" }
set reset_buffer [odb::dbInst_create $block $buffer_master eco_progress_half_rst_n]
set reset_n [odb::dbNet_create $block eco_progress_half_rst_n_net]
[$reset_buffer findITerm A] connect [[$reset_flop findITerm QN] getNet]
[$reset_buffer findITerm Y] connect $reset_n
connect_supply $reset_buffer

# Edits
set added [list $reset_buffer]
foreach name {startup_done scrub_pass_start scrub_pass_done} {
  set flop [only_inst "u_sketch_update.${name}\$*"]
  lassign [buffer_tree [[$flop findITerm QN] getNet]] nets inverters
  if {[llength $inverters] != 1} { error "$name: expected one inverter behind QN, found [llength $inverters]" }
  set inverter [lindex $inverters 0]
  set value [[$inverter findITerm Y] getNet]

  # Every load behind QN but the scan input and the buffers must be behind the inverter
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] || [[$iterm getMTerm] getName] eq "SI"} continue
      error "$name: [[$iterm getInst] getName] reads QN ahead of the inverter"
    }
  }

  lassign [xy $inverter] ix iy
  set gate [odb::dbInst_create $block $and_master eco_${name}_gate]
  set gated [odb::dbNet_create $block eco_${name}_gated]
  set loads {}
  foreach iterm [$value getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  [$gate findITerm A] connect $value
  [$gate findITerm B] connect $reset_n
  [$gate findITerm Y] connect $gated
  connect_supply $gate
  $gate setLocation $ix $iy
  lappend added $gate
  puts [format "%s: inverter %s, %d loads moved to %s" $name [$inverter getName] [llength $loads] [$gated getName]]
}

# The buffer at the middle of its gates
set xs [lsort -integer [lmap gate [lrange $added 1 end] {lindex [xy $gate] 0}]]
set ys [lsort -integer [lmap gate [lrange $added 1 end] {lindex [xy $gate] 1}]]
$reset_buffer setLocation [lindex $xs 1] [lindex $ys 1]

legalize_added $added

write_db $::env(ECO_OUT)
