name,figure,value
lucca_lane,bench_latency_qcycles,22
lucca_lane,bench_throughput_mkeys,533.05
lucca_lane,cell_area_um2,1749.44
lucca_lane,core_area_um2,2446.99
lucca_lane,die_area_um2,2740.57
lucca_lane,excepted_endpoints,4
lucca_lane,exceptions,8
lucca_lane,hold_slack_ns,0.005128
lucca_lane,max_delays_ns,0.938
lucca_lane,period_ns,0.938
lucca_lane,power_mw,1.13374
lucca_lane,setup_slack_ns,0.032182
lucca_lane,synth_cells,6469
lucca_lane,timed_endpoints,8103
lucca_lane,wire_length_um,66183.7
