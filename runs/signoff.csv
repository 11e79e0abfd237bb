name,figure,value
sth_hub,bench_cycles_per_shift,4
sth_hub,bench_unicast_cycles_per_shift,32
sth_hub,cell_area_um2,1312.14
sth_hub,core_area_um2,71903.6
sth_hub,die_area_um2,73417.2
sth_hub,excepted_endpoints,1558
sth_hub,exceptions,21
sth_hub,hold_slack_ns,0.003902
sth_hub,max_delays_ns,20
sth_hub,period_ns,1
sth_hub,power_mw,88.4024
sth_hub,setup_slack_ns,0.006742
sth_hub,synth_cells,2893
sth_hub,timed_endpoints,7455
sth_hub,wire_length_um,204538
sth_tile,bench_cycles_per_shift,4
sth_tile,bench_unicast_cycles_per_shift,32
sth_tile,cell_area_um2,4156.66
sth_tile,core_area_um2,7315.66
sth_tile,die_area_um2,7712.24
sth_tile,excepted_endpoints,13570
sth_tile,exceptions,17
sth_tile,hold_slack_ns,0.005318
sth_tile,max_delays_ns,15
sth_tile,period_ns,1
sth_tile,power_mw,10.565
sth_tile,setup_slack_ns,0.004215
sth_tile,synth_cells,22376
sth_tile,timed_endpoints,25423
sth_tile,wire_length_um,155654
