# Routed top: a net that shares its name with an instance takes a name of its own
#
# Sign-off's netlist reader stops on a cell whose name a signal already has, and the SPEF reader takes such a net's
# internal nodes for pins of the instance (run cms-08, on the scan-enable branch nets of the PHY edges). The rename
# changes no shape, so the routing and the GDS stand.

source $::env(FLOW_HOME)/scripts/util.tcl
read_db $::env(NAMES_DB)
set block [ord::get_db_block]
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    error "net $name shares its name with an instance, and $new_name is taken"
  }
  $net rename $new_name
  lappend renamed "$name -> $new_name"
}
puts "nets renamed: [llength $renamed]"
foreach line $renamed { puts "  $line" }
write_db $::env(NAMES_OUT)
