name,figure,value
dace_part,bench_latency_cycles,352
dace_part,bench_slot_cycles,69148
dace_part,cell_area_um2,8152.14
dace_part,core_area_um2,28448.5
dace_part,die_area_um2,29381.6
dace_part,excepted_endpoints,0
dace_part,exceptions,1
dace_part,hold_slack_ns,0.007378
dace_part,period_ns,1.111
dace_part,power_mw,39.1621
dace_part,setup_slack_ns,0.029897
dace_part,synth_cells,47759
dace_part,timed_endpoints,39530
dace_part,wire_length_um,309121
