name,figure,value
sth_hub,bench_cycles_per_shift,4
sth_hub,bench_unicast_cycles_per_shift,32
sth_hub,cell_area_um2,1443.14
sth_hub,core_area_um2,60691
sth_hub,die_area_um2,62081.3
sth_hub,excepted_endpoints,5794
sth_hub,exceptions,23
sth_hub,hold_slack_ns,0.004628
sth_hub,max_delays_ns,20
sth_hub,period_ns,1
sth_hub,power_mw,41.4562
sth_hub,setup_slack_ns,0.0044
sth_hub,synth_cells,2758
sth_hub,timed_endpoints,8300
sth_hub,wire_length_um,189077
sth_hub_eco1,bench_cycles_per_shift,4
sth_hub_eco1,bench_unicast_cycles_per_shift,32
sth_hub_eco1,cell_area_um2,1443.14
sth_hub_eco1,core_area_um2,60691
sth_hub_eco1,die_area_um2,62081.3
sth_hub_eco1,excepted_endpoints,5794
sth_hub_eco1,exceptions,23
sth_hub_eco1,hold_slack_ns,0.004802
sth_hub_eco1,max_delays_ns,20
sth_hub_eco1,period_ns,1
sth_hub_eco1,power_mw,41.5762
sth_hub_eco1,setup_slack_ns,0.0044
sth_hub_eco1,synth_cells,2758
sth_hub_eco1,timed_endpoints,8300
sth_hub_eco1,wire_length_um,189077
sth_hub_r13,bench_cycles_per_shift,4
sth_hub_r13,bench_unicast_cycles_per_shift,32
sth_hub_r13,cell_area_um2,1471.66
sth_hub_r13,core_area_um2,60691
sth_hub_r13,die_area_um2,62081.3
sth_hub_r13,excepted_endpoints,5794
sth_hub_r13,exceptions,23
sth_hub_r13,hold_slack_ns,0.004802
sth_hub_r13,max_delays_ns,20
sth_hub_r13,period_ns,1
sth_hub_r13,power_mw,41.5769
sth_hub_r13,setup_slack_ns,0.00439
sth_hub_r13,synth_cells,2758
sth_hub_r13,timed_endpoints,8300
sth_hub_r13,wire_length_um,189250
sth_hub_r14,bench_cycles_per_shift,4
sth_hub_r14,bench_unicast_cycles_per_shift,32
sth_hub_r14,cell_area_um2,1474.1
sth_hub_r14,core_area_um2,60691
sth_hub_r14,die_area_um2,62081.3
sth_hub_r14,excepted_endpoints,5798
sth_hub_r14,exceptions,23
sth_hub_r14,hold_slack_ns,0.004793
sth_hub_r14,max_delays_ns,20
sth_hub_r14,period_ns,1
sth_hub_r14,power_mw,41.606
sth_hub_r14,setup_slack_ns,0.004088
sth_hub_r14,synth_cells,2760
sth_hub_r14,timed_endpoints,8308
sth_hub_r14,wire_length_um,189994
sth_tile,bench_cycles_per_shift,4
sth_tile,bench_unicast_cycles_per_shift,32
sth_tile,cell_area_um2,3614.86
sth_tile,core_area_um2,6067.61
sth_tile,die_area_um2,6429.2
sth_tile,excepted_endpoints,6212
sth_tile,exceptions,17
sth_tile,hold_slack_ns,0.002806
sth_tile,max_delays_ns,15
sth_tile,period_ns,1
sth_tile,power_mw,4.64791
sth_tile,setup_slack_ns,0.002326
sth_tile,synth_cells,14189
sth_tile,timed_endpoints,25744
sth_tile,wire_length_um,129201
sth_tile_eco1,bench_cycles_per_shift,4
sth_tile_eco1,bench_unicast_cycles_per_shift,32
sth_tile_eco1,cell_area_um2,3711.18
sth_tile_eco1,core_area_um2,6067.61
sth_tile_eco1,die_area_um2,6429.2
sth_tile_eco1,excepted_endpoints,6364
sth_tile_eco1,exceptions,17
sth_tile_eco1,hold_slack_ns,0.000804
sth_tile_eco1,max_delays_ns,15
sth_tile_eco1,period_ns,1
sth_tile_eco1,power_mw,4.68714
sth_tile_eco1,setup_slack_ns,0.002437
sth_tile_eco1,synth_cells,14900
sth_tile_eco1,timed_endpoints,26152
sth_tile_eco1,wire_length_um,141778
sth_tile_r13,bench_cycles_per_shift,4
sth_tile_r13,bench_unicast_cycles_per_shift,32
sth_tile_r13,cell_area_um2,3753.96
sth_tile_r13,core_area_um2,6067.61
sth_tile_r13,die_area_um2,6429.2
sth_tile_r13,excepted_endpoints,6364
sth_tile_r13,exceptions,17
sth_tile_r13,hold_slack_ns,0.003439
sth_tile_r13,max_delays_ns,15
sth_tile_r13,period_ns,1
sth_tile_r13,power_mw,4.68744
sth_tile_r13,setup_slack_ns,0.002778
sth_tile_r13,synth_cells,14900
sth_tile_r13,timed_endpoints,26152
sth_tile_r13,wire_length_um,142042
sth_tile_r14,bench_cycles_per_shift,4
sth_tile_r14,bench_unicast_cycles_per_shift,32
sth_tile_r14,cell_area_um2,3760.56
sth_tile_r14,core_area_um2,6067.61
sth_tile_r14,die_area_um2,6429.2
sth_tile_r14,excepted_endpoints,6376
sth_tile_r14,exceptions,17
sth_tile_r14,hold_slack_ns,0.003092
sth_tile_r14,max_delays_ns,15
sth_tile_r14,period_ns,1
sth_tile_r14,power_mw,4.69005
sth_tile_r14,setup_slack_ns,0.003163
sth_tile_r14,synth_cells,14922
sth_tile_r14,timed_endpoints,26161
sth_tile_r14,wire_length_um,142370
