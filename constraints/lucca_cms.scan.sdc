# lucca_cms scan shift mode, times in ps and loads in fF

set lanes {0 1 2 3 4 5 6 7}

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 110 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Lane quarter registers
# In shift every lane bypasses its divider and drives the scan clock out on pclk, which the top
# wires back into qclk. The lane's view has no arc for that bypass, so the clock is named there.
foreach lane $lanes {
  create_generated_clock -name scan_qclk$lane -source [get_ports scan_clk] -divide_by 1 [get_pins u_lane$lane/pclk]
  set_clock_uncertainty -setup 110 [get_clocks scan_qclk$lane]
  set_clock_uncertainty -hold 8 [get_clocks scan_qclk$lane]
}

# Forwarded clocks
# In shift the half and quarter clocks are the scan clock itself through the bypass muxes, and
# leave on their ports as forwarded copies of it. The half ones name the scan_clk port as their
# source: with the mux output as source, where no clock is defined in this mode, OpenSTA did not
# finish its first timing update.
foreach port {qdr0_clk qdr1_clk axi_clk} {
  create_generated_clock -name scan_$port -source [get_ports scan_clk] -combinational [get_ports $port]
}
foreach lane $lanes {
  create_generated_clock -name scan_lane${lane}_pclk -source [get_pins u_lane$lane/pclk] -combinational [get_ports lane${lane}_pclk]
}
set_clock_uncertainty -setup 110 [get_clocks {scan_qdr* scan_axi_clk scan_lane*}]
set_clock_uncertainty -hold 8 [get_clocks {scan_qdr* scan_axi_clk scan_lane*}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The root mux selects scan_clk and every divider is bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Inputs held by the chip during shift
# The interface's scan shift section has the chip hold every reset input high and sync and the parser key ports low
# for the whole shift, so they are fixed at those levels here and no path starts at them in this mode.
set_case_analysis 1 [get_ports {core_rst_n axi_aresetn lane*_rst_n}]
set_case_analysis 0 [get_ports {sync lane*_key_*}]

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

# Every data port against the tester's clock
set tester [at_mean_arrival scan_clk]
set data_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {core_clk scan_clk test_mode scan_en core_rst_n axi_aresetn sync}} continue
  if {[regexp {^lane\d+_(rst_n|key_)} $name]} continue
  lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match *clk [get_name $port]]} { lappend data_outputs $port }
}
set_input_delay {*}$tester -max 2000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 2000 $data_outputs
set_output_delay {*}$tester -min 0 $data_outputs
