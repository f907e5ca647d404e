# One lockup latch taken out of a lane database copy, so that its chain steps between clock trees unguarded
read_db $::env(CASE_IN)

set block [ord::get_db_block]
set lockup [$block findInst scan_chain0_lockup_0]
set held [[$lockup findITerm Q] getNet]
set launched [[$lockup findITerm D] getNet]
set sinks {}
foreach iterm [$held getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
odb::dbInst_destroy $lockup
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $launched
}
odb::dbNet_destroy $held

write_db $::env(CASE_OUT)
