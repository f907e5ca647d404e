# lucca_cms functional mode, times in ps and loads in fF

set lanes {0 1 2 3 4 5 6 7}

# Core clock
create_clock -name core_clk -period 938 [get_ports core_clk]
set core_period [get_property [get_clocks core_clk] period]
set half_period [expr {2 * $core_period}]
set quarter_period [expr {4 * $core_period}]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Half clock
# Generated on the divider's bypass mux output and not on the divider flop, since a generated
# clock on a flop's own output stops the tree builder. The tree builder can clone the mux, so the
# clock stands on every copy, and the forwarded clocks take the first.
set half_pin [get_pins -hierarchical u_clocking?u_half_mux?u_mux/Y]
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins -hierarchical *u_half_mux?u_mux/Y]
set_clock_uncertainty -setup 55 [get_clocks half_clk]
set_clock_uncertainty -hold 8 [get_clocks half_clk]

# Forwarded half clocks to the PHYs and the AXI master
foreach port {qdr0_clk qdr1_clk axi_clk} {
  create_generated_clock -name $port -source $half_pin -divide_by 1 [get_ports $port]
  set_clock_uncertainty -setup 55 [get_clocks $port]
  set_clock_uncertainty -hold 8 [get_clocks $port]
}

# Quarter clocks
# Each lane divides the core clock inside its own block, so the top names the clock on the
# lane's pclk pin. Its copy on the parser port is the forwarded clock.
foreach lane $lanes {
  set pclk_pin [get_pins u_lane$lane/pclk]
  create_generated_clock -name quarter_clk$lane -source [get_ports core_clk] -divide_by 4 $pclk_pin
  create_generated_clock -name lane${lane}_pclk -source $pclk_pin -divide_by 1 [get_ports lane${lane}_pclk]
  set_clock_uncertainty -setup 110 [get_clocks [list quarter_clk$lane lane${lane}_pclk]]
  set_clock_uncertainty -hold 8 [get_clocks [list quarter_clk$lane lane${lane}_pclk]]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The root mux passes core_clk and every divider is in circuit.
set_case_analysis 0 [get_ports test_mode]
# Shift is off here and on in the scan mode. The flow leaves scan_en free instead, so that the
# chains get hold repair at the core clock.
set signoff [info exists ::env(SIGNOFF_MODE)]
if {$signoff} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Electrical limits, as in the lane
set_max_transition 200 [current_design]
set_max_fanout 24 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it gets twice the derate of the corner libraries.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

source /opt/signoff/sdc.tcl

# Chip sync
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 420 [get_ports sync]
set_input_delay {*}$core_outside -min 0 [get_ports sync]

# Parser ports, one set per lane
foreach lane $lanes {
  set parser_outside [at_mean_arrival lane${lane}_pclk]
  set keys [get_ports [list lane${lane}_key_valid lane${lane}_key_data* lane${lane}_key_len*]]
  set reports [get_ports lane${lane}_rpt_*]
  set_input_delay {*}$parser_outside -max 1700 $keys
  set_input_delay {*}$parser_outside -min 0 $keys
  set_output_delay {*}$parser_outside -max 1500 $reports
  set_output_delay {*}$parser_outside -min 0 $reports
}

# AXI4-Lite slave
set axi_outside [at_mean_arrival half_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max 840 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 840 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# QDR-II+ controller ports, timed against the forwarded clock at its pin
foreach row {0 1} {
  set commands [get_ports [list qdr${row}_rd_en qdr${row}_rd_addr* qdr${row}_wr_en qdr${row}_wr_addr* qdr${row}_wr_data*]]
  set_output_delay -clock qdr${row}_clk -max 840 $commands
  set_output_delay -clock qdr${row}_clk -min 60 $commands
  set_input_delay -clock qdr${row}_clk -max 900 [get_ports qdr${row}_rd_data*]
  set_input_delay -clock qdr${row}_clk -min 150 [get_ports qdr${row}_rd_data*]
}

# Scan ports
# Shift runs at the scan clock, so in this mode the chain ends only keep a token budget of a
# tenth of the core cycle outside each way. In the flow scan_en has the whole cycle: it reaches
# every scan flop, and its tree is built for the shift, not for a core cycle.
set scan_budget [expr {0.1 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
if {!$signoff} {
  set_input_delay {*}$core_outside 0 [get_ports scan_en]
}

# Asynchronous resets
# Each reset is synchronized by two flops in its own domain, so its path gets a bound of one
# cycle of that domain from the pin instead of a setup check, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $half_period -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
foreach lane $lanes {
  set_max_delay $quarter_period -ignore_clock_latency -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane$lane/port_rst_n]
  set_false_path -hold -from [get_ports lane${lane}_rst_n]
}
