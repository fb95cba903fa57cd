name,figure,value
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
