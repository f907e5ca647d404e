# Top scan chains, stitched by location after global placement

# The top owns chains 16 to 19, while scan_in[15:0] and scan_out[15:0] pass straight to the
# lanes. The shared stitch numbers its chains from bit 0, so the top's four port pairs carry
# other names while it runs and get their own back afterwards.
set block [ord::get_db_block]
set first_chain 16
set chains 4
for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [expr {$first_chain + $chain}]
  [$block findBTerm "scan_in\[$bit\]"] rename "top_scan_in\[$chain\]"
  [$block findBTerm "scan_out\[$bit\]"] rename "top_scan_out\[$chain\]"
}

set ::env(SCAN_IN_PORTS) top_scan_in
set ::env(SCAN_OUT_PORTS) top_scan_out
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [expr {$first_chain + $chain}]
  [$block findBTerm "top_scan_in\[$chain\]"] rename "scan_in\[$bit\]"
  [$block findBTerm "top_scan_out\[$chain\]"] rename "scan_out\[$bit\]"
}
