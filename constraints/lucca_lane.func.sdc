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
# clock-to-output, the pclk mux and port buffer, and the wire out to the top and back to qclk. The lane gives 124 to
# 144 ps to pclk at SS and 69 to 79 at FF at global routing (run lane-07), so with the top's wire the loop is 130 to
# 185 ps at SS, 70 to 105 at FF and 100 to 145 at TT. Sign-off times one corner a session and takes that corner's
# loop. The flow times both corners together, so setup takes the slow loop and hold the fast.
create_clock -name quarter_clk -period $quarter_period [get_ports qclk]
set loop_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : ""}]
set loop_ps {SS {130 185} FF {70 105} TT {100 145}}
if {[dict exists $loop_ps $loop_corner]} {
  lassign [dict get $loop_ps $loop_corner] loop_early loop_late
  set_clock_latency -source -early $loop_early [get_clocks quarter_clk]
  set_clock_latency -source -late $loop_late [get_clocks quarter_clk]
} else {
  # The flow's session holds both corners and repairs setup only, so the slow loop serves max and the fast one min
  set_clock_latency -source -max -early 130 [get_clocks quarter_clk]
  set_clock_latency -source -max -late 185 [get_clocks quarter_clk]
  set_clock_latency -source -min -early 70 [get_clocks quarter_clk]
  set_clock_latency -source -min -late 105 [get_clocks quarter_clk]
}
set_clock_uncertainty -setup 110 [get_clocks {pclk quarter_clk}]
set_clock_uncertainty -hold 8 [get_clocks {pclk quarter_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode: the mux passes the divider, not the core clock, and scan_en is low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Inputs give the lane 60% of the cycle, since the reset and the answers fan out inside it. The slot count and the
# event are registered at the pins and cross the die from the top's rotation, so they give the lane 50%. Not less:
# the divider's next-level register takes rot_slot[1] on the early tap, about 250 ps ahead of the mean arrival that
# the budget counts from, and at 30% it missed setup by 37 ps at global routing.
# Outputs leave from registers, so the top keeps 60% for its wires to the bloom groups and the sketch.
set core_inputs [get_ports {core_rst bl_rsp_old* sk_rsp_* scan_in*}]
set pin_registered_inputs [get_ports {rot_slot* sync_phase}]
set core_outputs [get_ports {bl_req_* sk_req_* key_drop scan_out*}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] $pin_registered_inputs
set_input_delay {*}$core_edge -min 0 $pin_registered_inputs
set_output_delay {*}$core_edge -max [expr {0.6 * $core_period}] $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Lane reset
# port_rst_n is asynchronous and meets only its synchronizer, so it has a bound of one core cycle and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]
