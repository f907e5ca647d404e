# lucca_lane, scan shift (ps, fF)

set scan_period 10000

# Scan clock
# In shift the mux passes core_clk, which carries the scan clock, to pclk. The top returns it on qclk late by the
# lane's mux and port buffer and the top's wire: 75 to 130 ps at SS, 40 to 75 at FF and 55 to 100 at TT.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
create_generated_clock -name pclk -source [get_ports core_clk] -combinational [get_ports pclk]
create_clock -name scan_qclk -period $scan_period [get_ports qclk]
set loop_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : ""}]
set loop_ps {SS {75 130} FF {40 75} TT {55 100}}
if {[dict exists $loop_ps $loop_corner]} {
  lassign [dict get $loop_ps $loop_corner] loop_early loop_late
  set_clock_latency -source -early $loop_early [get_clocks scan_qclk]
  set_clock_latency -source -late $loop_late [get_clocks scan_qclk]
} else {
  set_clock_latency -source -max -early 75 [get_clocks scan_qclk]
  set_clock_latency -source -max -late 130 [get_clocks scan_qclk]
  set_clock_latency -source -min -early 40 [get_clocks scan_qclk]
  set_clock_latency -source -min -late 75 [get_clocks scan_qclk]
}
set_clock_uncertainty -setup 110 [get_clocks {scan_clk pclk scan_qclk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk pclk scan_qclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift: the mux passes the scan clock and every scan flop takes its chain input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Inputs held by the chip during shift
# The chip holds the lane reset high and the key ports low for the whole shift (the interface's scan shift section),
# so they are fixed at those levels here and no path starts at them in this mode.
set_case_analysis 1 [get_ports port_rst_n]
set_case_analysis 0 [get_ports {key_valid key_data* key_len*}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Electrical limits
set_max_transition 200 [current_design]
set_max_fanout 24 [current_design]

# Outside drivers and loads
if {!([info exists ::writing_views] && $::writing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Port budgets, 40% of the scan period outside the lane
source /opt/signoff/sdc.tcl
set data_inputs [get_ports {rot_slot* sync_phase core_rst bl_rsp_old* sk_rsp_* scan_in*}]
set data_outputs [get_ports {rpt_* bl_req_* sk_req_* key_drop scan_out*}]
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max [expr {0.4 * $scan_period}] $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max [expr {0.4 * $scan_period}] $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs
