# Timing view of the routed lane at one corner, with its abstract, for the top.
# Each corner has a session of its own: with several loaded, every view gets the slow clock-to-output.
#
# VIEW_CORNER: slow, typical or fast
# VIEW_DB: the lane's database
# VIEW_SPEF: its extracted parasitics; without it, wires are estimated from placement
# VIEW_DIR: where the views go

source $::env(PLATFORM_TCL)

set corner $::env(VIEW_CORNER)
set lib_files [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib $::env($lib_files) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The view leaves out the outside driver, which write_timing_model would count into every arc
set ::writing_views 1
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(LANE_SDC)

# Each scan output is the AND of its chain's end and test_mode, which the func constraints hold low, so the gate's
# output would be constant and the view would give scan_out no arc at all: the top then left its scan_out ports of
# chains 0 to 15 unconstrained in both modes, and took them for asynchronous sources (run cms-12). The gates' test
# inputs are taken as high here, so that the view keeps each chain end's clock-to-output arc through its gate.
set scan_gates [get_cells -quiet scan_chain*_out_gate]
if {[llength $scan_gates] == 0} { error "no scan output gate (scan_chain*_out_gate) in the lane" }
foreach gate $scan_gates {
  set_case_analysis 1 [get_pins -of_objects $gate -filter "lib_pin_name == B"]
}

# The top's own clock arrives at qclk, so the view carries no source latency of the loop
set_clock_latency -source 0 [get_clocks quarter_clk]

# pclk leaves as a clock-to-output arc from core_clk, which the top's divided clocks can trace.
# write_timing_model gives a clock created on an output port only arcs to itself.
delete_generated_clock [get_clocks pclk]
set_output_delay 0 -clock core_clk [get_ports pclk]

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
# The model's scalar input checks leave out slew and the registers' own setup and hold: flow/lane/view_inputs.tcl
# times them here, and flow/lane/view_constraints.py puts them into the view that the top reads
write_timing_model -library_name lucca_lane_$corner -cell_name lucca_lane $::env(VIEW_DIR)/lucca_lane_$corner.model.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/lucca_lane.lef
}
set ::env(VIEW_INPUT_TABLE) $::env(VIEW_DIR)/lucca_lane_$corner.inputs.tsv
source [file join [file dirname [info script]] view_inputs.tcl]
