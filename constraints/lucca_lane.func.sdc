# lucca_lane, functional mode (ps, fF)

set core_period 938
set quarter_period [expr {4 * $core_period}]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Forwarded parser clock
# The divided clock is created on the port, after the divider flop and its bypass mux, because the tree builder
# crashes on a generated clock at a flop's own output.
create_generated_clock -name pclk -source [get_ports core_clk] -divide_by 4 [get_ports pclk]

# Quarter clock as wired back by the top
# The quarter registers see the core clock late by the loop: the divider at the root of the core tree, its
# clock-to-output, the pclk mux and port buffer, and the wire out to the top and back to qclk. The routed lane
# gives 197 ps to pclk at SS, so the loop is 200 to 240 ps at SS, 100 to 125 at FF and 140 to 170 at TT with the
# top's wire. Sign-off times one corner a session and takes that corner's loop. The flow times both corners
# together, so setup takes the slow loop and hold the fast.
create_clock -name quarter_clk -period $quarter_period [get_ports qclk]
set loop_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : ""}]
set loop_ps {SS {200 240} FF {100 125} TT {140 170}}
if {[dict exists $loop_ps $loop_corner]} {
  lassign [dict get $loop_ps $loop_corner] loop_early loop_late
  set_clock_latency -source -early $loop_early [get_clocks quarter_clk]
  set_clock_latency -source -late $loop_late [get_clocks quarter_clk]
} else {
  # The flow's single session holds the two corners together, and its hold repair on the parser inputs then takes
  # the slow loop's reference against the fast capture. Against the measured loop that added 30% of the lane's
  # area in hold buffers and the lane no longer routed, so the flow keeps the loop of its first routed run and
  # sign-off, one corner a session, judges hold on the measured loop.
  set_clock_latency -source -max -early 135 [get_clocks quarter_clk]
  set_clock_latency -source -max -late 150 [get_clocks quarter_clk]
  set_clock_latency -source -min -early 70 [get_clocks quarter_clk]
  set_clock_latency -source -min -late 80 [get_clocks quarter_clk]
}
set_clock_uncertainty -setup 110 [get_clocks {pclk quarter_clk}]
set_clock_uncertainty -hold 8 [get_clocks {pclk quarter_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode: the mux passes the divider, not the core clock, and scan_en is low.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free, so that shift paths get hold repair at the core clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Electrical limits
# 200 ps keeps slews well inside the 320 ps range of the SS tables
set_max_transition 200 [current_design]
set_max_fanout 24 [current_design]

# Outside drivers and loads
# Timing views are written with ::writing_views set, because write_timing_model would count the driver into every arc.
if {!([info exists ::writing_views] && $::writing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Port budgets, from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl

# Parser ports
set parser_keys [get_ports {key_valid key_data* key_len*}]
set parser_reports [get_ports rpt_*]
set quarter_edge [at_mean_arrival quarter_clk]
set_input_delay {*}$quarter_edge -max 1700 $parser_keys
set_input_delay {*}$quarter_edge -min 0 $parser_keys
set_output_delay {*}$quarter_edge -max 1500 $parser_reports
set_output_delay {*}$quarter_edge -min 0 $parser_reports

# Core ports toward the top
# Inputs give the lane 60% of the cycle, since the reset and the slot count fan out inside it.
# Outputs leave from registers, so the top keeps 60% for its wires to the bloom groups and the sketch.
set core_inputs [get_ports {rot_slot* sync_phase core_rst bl_rsp_old* sk_rsp_* scan_in*}]
set core_outputs [get_ports {bl_req_* sk_req_* key_drop scan_out*}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max [expr {0.6 * $core_period}] $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# Lane reset
# port_rst_n is asynchronous and meets only its synchronizer, so it has a bound of one core cycle and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]
