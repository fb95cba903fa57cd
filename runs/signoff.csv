name,figure,value
agu_group,bench_cycles,16535
agu_group,bench_elements_per_cycle,32
agu_group,bench_exchange_end_ns,9645.5
agu_group,bench_exchange_start_ns,9158.5
agu_group,bench_ingress_to_bank_edges,8
agu_group,cell_area_um2,2652.16
agu_group,core_area_um2,229344
agu_group,die_area_um2,230480
agu_group,excepted_endpoints,24
agu_group,exceptions,7
agu_group,hold_slack_ns,0.005935
agu_group,max_delays_ns,0.8
agu_group,period_ns,1
agu_group,power_mw,353.67
agu_group,setup_slack_ns,0.04679
agu_group,synth_cells,7726
agu_group,timed_endpoints,26952
agu_group,wire_length_um,635363
agu_tile,bench_cycles,7872
agu_tile,bench_elements_per_cycle,4
agu_tile,cell_area_um2,4576.73
agu_tile,core_area_um2,22145.5
agu_tile,die_area_um2,22472
agu_tile,excepted_endpoints,0
agu_tile,exceptions,2
agu_tile,hold_slack_ns,0.008852
agu_tile,period_ns,1
agu_tile,power_mw,42.3364
agu_tile,setup_slack_ns,0.033037
agu_tile,synth_cells,26060
agu_tile,timed_endpoints,21010
agu_tile,wire_length_um,253104
