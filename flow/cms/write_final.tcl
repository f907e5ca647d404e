# Final database of the top, with its DEF for the GDS merge and its netlist
source $::env(FLOW_HOME)/scripts/util.tcl
read_db $::env(FINAL_DB)
write_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_VERILOG) -remove_cells [find_physical_only_masters]
