name,figure,value
poulton_rml,bench_edge_interval_x100,285
poulton_rml,bench_vote_loop_cycles,4
poulton_rml,bench_worst_interval_x100,344
poulton_rml,cell_area_um2,379516
poulton_rml,core_area_um2,8.06616e+06
poulton_rml,die_area_um2,8.15741e+06
poulton_rml,excepted_endpoints,345
poulton_rml,exceptions,12
poulton_rml,hold_slack_ns,0.075506
poulton_rml,max_delays_ns,12.711
poulton_rml,period_ns,8.474
poulton_rml,power_mw,171.111
poulton_rml,setup_slack_ns,0.514844
poulton_rml,synth_cells,13729
poulton_rml,timed_endpoints,16135
poulton_rml,wire_length_um,1.54666e+06
rml_vote,bench_vote_loop_cycles,4
rml_vote,cell_area_um2,765031
rml_vote,core_area_um2,1.46623e+06
rml_vote,die_area_um2,1.49703e+06
rml_vote,excepted_endpoints,14
rml_vote,exceptions,6
rml_vote,hold_slack_ns,0.090331
rml_vote,max_delays_ns,4.237
rml_vote,period_ns,8.474
rml_vote,power_mw,37.4261
rml_vote,setup_slack_ns,0.58181
rml_vote,synth_cells,31170
rml_vote,timed_endpoints,32891
rml_vote,wire_length_um,2.07007e+06
