name,figure,value
dace_part,bench_latency_cycles,352
dace_part,bench_slot_cycles,69148
dace_part,cell_area_um2,8203.6
dace_part,core_area_um2,28448.5
dace_part,die_area_um2,29381.6
dace_part,excepted_endpoints,0
dace_part,exceptions,1
dace_part,hold_slack_ns,0.003565
dace_part,period_ns,1.111
dace_part,power_mw,38.2578
dace_part,setup_slack_ns,0.026579
dace_part,synth_cells,47548
dace_part,timed_endpoints,39560
dace_part,wire_length_um,315493
dace_top,bench_latency_cycles,352
dace_top,bench_slot_cycles,69148
dace_top,cell_area_um2,11256.8
dace_top,core_area_um2,324482
dace_top,die_area_um2,326688
dace_top,excepted_endpoints,844
dace_top,exceptions,8
dace_top,hold_slack_ns,0.009136
dace_top,latency_spread_cycles,0
dace_top,max_delays_ns,17.777
dace_top,period_ns,1.111
dace_top,power_mw,345.555
dace_top,setup_slack_ns,0.009614
dace_top,synth_cells,47048
dace_top,timed_endpoints,55556
dace_top,wire_length_um,1.81181e+06
