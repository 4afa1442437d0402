name,figure,value
poulton_rml,bench_edge_interval_x100,285
poulton_rml,bench_vote_loop_cycles,4
poulton_rml,bench_worst_interval_x100,344
poulton_rml,cell_area_um2,401184
poulton_rml,core_area_um2,8.06616e+06
poulton_rml,die_area_um2,8.15741e+06
poulton_rml,excepted_endpoints,285
poulton_rml,exceptions,12
poulton_rml,hold_slack_ns,0.160126
poulton_rml,max_delays_ns,12.711
poulton_rml,period_ns,8.474
poulton_rml,power_mw,144.231
poulton_rml,setup_slack_ns,0.93125
poulton_rml,synth_cells,13785
poulton_rml,timed_endpoints,16173
poulton_rml,wire_length_um,1.67532e+06
rml_vote,bench_vote_loop_cycles,4
rml_vote,cell_area_um2,770298
rml_vote,core_area_um2,1.46623e+06
rml_vote,die_area_um2,1.49703e+06
rml_vote,excepted_endpoints,12
rml_vote,exceptions,6
rml_vote,hold_slack_ns,0.097656
rml_vote,max_delays_ns,4.237
rml_vote,period_ns,8.474
rml_vote,power_mw,32.0602
rml_vote,setup_slack_ns,0.685486
rml_vote,synth_cells,31006
rml_vote,timed_endpoints,32994
rml_vote,wire_length_um,2.12826e+06
