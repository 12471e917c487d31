name,figure,value
engine-base,bench_allreduce_cycles,4483
engine-base,bench_allreduce_flits,2048
engine-base,cell_area_um2,10345.1
engine-base,core_area_um2,181723
engine-base,cycles_per_flit,2.18896
engine-base,die_area_um2,183848
engine-base,excepted_endpoints,4208
engine-base,exceptions,11
engine-base,hold_slack_ns,0.000947
engine-base,max_delays_ns,12.943
engine-base,period_ns,0.943
engine-base,power_mw,290.273
engine-base,setup_slack_ns,0.006083
engine-base,synth_cells,47160
engine-base,timed_endpoints,67046
engine-base,wire_length_um,1.43123e+06
engine-qnan,bench_allreduce_cycles,4483
engine-qnan,bench_allreduce_flits,2048
engine-qnan,cell_area_um2,10345.1
engine-qnan,core_area_um2,181723
engine-qnan,cycles_per_flit,2.18896
engine-qnan,die_area_um2,183848
engine-qnan,excepted_endpoints,4208
engine-qnan,exceptions,11
engine-qnan,hold_slack_ns,0.000947
engine-qnan,max_delays_ns,12.943
engine-qnan,period_ns,0.943
engine-qnan,power_mw,290.544
engine-qnan,setup_slack_ns,0.006083
engine-qnan,synth_cells,47160
engine-qnan,timed_endpoints,67046
engine-qnan,wire_length_um,1.43123e+06
engine-yield,bench_allreduce_cycles,4483
engine-yield,bench_allreduce_flits,2048
engine-yield,cell_area_um2,10330.2
engine-yield,cells_moved_percent,0.0413927
engine-yield,core_area_um2,181723
engine-yield,cycles_per_flit,2.18896
engine-yield,die_area_um2,183848
engine-yield,excepted_endpoints,4084
engine-yield,exceptions,11
engine-yield,hold_slack_ns,0.002277
engine-yield,max_delays_ns,12.943
engine-yield,period_ns,0.943
engine-yield,power_mw,290.359
engine-yield,setup_slack_ns,0.007316
engine-yield,synth_cells,47018
engine-yield,timed_endpoints,66990
engine-yield,wire_length_um,1.451e+06
slice-base,bench_allreduce_cycles,4483
slice-base,bench_allreduce_flits,2048
slice-base,cell_area_um2,3113.5
slice-base,core_area_um2,13266.7
slice-base,die_area_um2,13798.9
slice-base,excepted_endpoints,0
slice-base,exceptions,2
slice-base,hold_slack_ns,0.001917
slice-base,period_ns,0.943
slice-base,power_mw,29.4263
slice-base,setup_slack_ns,0.018651
slice-base,synth_cells,19035
slice-base,timed_endpoints,15706
slice-base,wire_length_um,146418
slice-qnan,bench_allreduce_cycles,4483
slice-qnan,bench_allreduce_flits,2048
slice-qnan,cell_area_um2,3138.68
slice-qnan,cells_moved_percent,0
slice-qnan,core_area_um2,13266.7
slice-qnan,die_area_um2,13798.9
slice-qnan,excepted_endpoints,0
slice-qnan,exceptions,2
slice-qnan,hold_slack_ns,0.003849
slice-qnan,period_ns,0.943
slice-qnan,power_mw,29.4602
slice-qnan,setup_slack_ns,0.011222
slice-qnan,synth_cells,19032
slice-qnan,timed_endpoints,15754
slice-qnan,wire_length_um,149444
