name,figure,value
agu_group,bench_cycles,16535
agu_group,bench_elements_per_cycle,32
agu_group,bench_exchange_end_ns,9645.5
agu_group,bench_exchange_start_ns,9158.5
agu_group,bench_ingress_to_bank_edges,8
agu_group,cell_area_um2,2558.43
agu_group,core_area_um2,229344
agu_group,die_area_um2,230480
agu_group,excepted_endpoints,12
agu_group,exceptions,7
agu_group,hold_slack_ns,0.01355
agu_group,max_delays_ns,0.8
agu_group,period_ns,1
agu_group,power_mw,533.365
agu_group,setup_slack_ns,0.056099
agu_group,synth_cells,7702
agu_group,timed_endpoints,26920
agu_group,wire_length_um,598950
agu_tile,bench_cycles,7872
agu_tile,bench_elements_per_cycle,4
agu_tile,cell_area_um2,4480.61
agu_tile,core_area_um2,22145.5
agu_tile,die_area_um2,22472
agu_tile,excepted_endpoints,0
agu_tile,exceptions,2
agu_tile,hold_slack_ns,0.009147
agu_tile,period_ns,1
agu_tile,power_mw,64.8324
agu_tile,setup_slack_ns,0.064463
agu_tile,synth_cells,26345
agu_tile,timed_endpoints,20948
agu_tile,wire_length_um,245866
