name,figure,value
issue_scheduler,bench_dispatch_per_cycle,4
issue_scheduler,bench_dispatch_to_issue_cycles,6
issue_scheduler,bench_issue_peak,6
issue_scheduler,bench_throttle_cycles,2
issue_scheduler,cell_area_um2,7577.62
issue_scheduler,core_area_um2,17468
issue_scheduler,die_area_um2,18662.4
issue_scheduler,excepted_endpoints,1128
issue_scheduler,exceptions,20
issue_scheduler,hold_slack_ns,0.006542
issue_scheduler,max_delays_ns,11.111
issue_scheduler,period_ns,1.111
issue_scheduler,power_mw,76.625
issue_scheduler,setup_slack_ns,0.005105
issue_scheduler,synth_cells,48857
issue_scheduler,timed_endpoints,30462
issue_scheduler,wire_length_um,590520
issue_scheduler-eco,bench_dispatch_per_cycle,4
issue_scheduler-eco,bench_dispatch_to_issue_cycles,4
issue_scheduler-eco,bench_issue_peak,6
issue_scheduler-eco,bench_throttle_cycles,2
issue_scheduler-eco,cell_area_um2,7835.5
issue_scheduler-eco,core_area_um2,17558.4
issue_scheduler-eco,die_area_um2,18755.8
issue_scheduler-eco,excepted_endpoints,1128
issue_scheduler-eco,exceptions,20
issue_scheduler-eco,hold_slack_ns,0.008354
issue_scheduler-eco,max_delays_ns,11.111
issue_scheduler-eco,period_ns,1.111
issue_scheduler-eco,power_mw,78.3682
issue_scheduler-eco,setup_slack_ns,0.008185
issue_scheduler-eco,synth_cells,49764
issue_scheduler-eco,timed_endpoints,30462
issue_scheduler-eco,wire_length_um,629458
