name,figure,value
poulton_rml,bench_edge_interval_x100,285
poulton_rml,bench_vote_loop_cycles,4
poulton_rml,bench_worst_interval_x100,344
poulton_rml,cell_area_um2,403541
poulton_rml,core_area_um2,8.06616e+06
poulton_rml,die_area_um2,8.15741e+06
poulton_rml,excepted_endpoints,272
poulton_rml,exceptions,12
poulton_rml,hold_slack_ns,0.142321
poulton_rml,max_delays_ns,12.711
poulton_rml,period_ns,8.474
poulton_rml,power_mw,142.458
poulton_rml,setup_slack_ns,1.10669
poulton_rml,synth_cells,13768
poulton_rml,timed_endpoints,16172
poulton_rml,wire_length_um,1.68388e+06
rml_vote,bench_vote_loop_cycles,4
rml_vote,cell_area_um2,759395
rml_vote,core_area_um2,1.46623e+06
rml_vote,die_area_um2,1.49703e+06
rml_vote,excepted_endpoints,12
rml_vote,exceptions,6
rml_vote,hold_slack_ns,0.082483
rml_vote,max_delays_ns,4.237
rml_vote,period_ns,8.474
rml_vote,power_mw,31.5787
rml_vote,setup_slack_ns,0.708927
rml_vote,synth_cells,30926
rml_vote,timed_endpoints,32882
rml_vote,wire_length_um,2.07764e+06
