name,figure,value
elvan_d2d,bench_credit_loop_cycles,42
elvan_d2d,bench_nak_recovery_cycles,9
elvan_d2d,bench_restart_turnaround_cycles,11
elvan_d2d,bench_two_way_beats_per_cycle,1.708
elvan_d2d,bench_write_beats_per_cycle_credit240,0.195
elvan_d2d,bench_write_beats_per_cycle_credit40,0.938
elvan_d2d,bench_write_burst_cycles,17
elvan_d2d,cell_area_um2,14220.5
elvan_d2d,core_area_um2,29160
elvan_d2d,die_area_um2,29632.5
elvan_d2d,excepted_endpoints,2132
elvan_d2d,exceptions,16
elvan_d2d,hold_slack_ns,0.004303
elvan_d2d,max_delays_ns,2.727
elvan_d2d,period_ns,0.909
elvan_d2d,power_mw,91.6801
elvan_d2d,setup_slack_ns,0.013915
elvan_d2d,synth_cells,61733
elvan_d2d,timed_endpoints,81872
elvan_d2d,wire_length_um,649052
