name,figure,value
lucca_cms,bench_latency_qcycles,22
lucca_cms,bench_throughput_mkeys,533.05
lucca_cms,cell_area_um2,6720.36
lucca_cms,core_area_um2,203010
lucca_cms,die_area_um2,207162
lucca_cms,excepted_endpoints,20
lucca_cms,exceptions,12
lucca_cms,hold_slack_ns,0.000689
lucca_cms,max_delays_ns,6.566
lucca_cms,period_ns,0.938
lucca_cms,power_mw,88.4264
lucca_cms,setup_slack_ns,0.021136
lucca_cms,synth_cells,26634
lucca_cms,timed_endpoints,35261
lucca_cms,wire_length_um,787788
lucca_lane,bench_latency_qcycles,22
lucca_lane,bench_throughput_mkeys,533.05
lucca_lane,cell_area_um2,1641.43
lucca_lane,core_area_um2,2446.99
lucca_lane,die_area_um2,2740.57
lucca_lane,excepted_endpoints,2
lucca_lane,exceptions,8
lucca_lane,hold_slack_ns,0.010425
lucca_lane,max_delays_ns,0.938
lucca_lane,period_ns,0.938
lucca_lane,power_mw,0.976819
lucca_lane,setup_slack_ns,0.060445
lucca_lane,synth_cells,6468
lucca_lane,timed_endpoints,7690
lucca_lane,wire_length_um,53439.4
