name,figure,value
poulton_rml,bench_edge_interval_x100,285
poulton_rml,bench_vote_loop_cycles,4
poulton_rml,bench_worst_interval_x100,344
poulton_rml,cell_area_um2,411675
poulton_rml,core_area_um2,8.06616e+06
poulton_rml,die_area_um2,8.15741e+06
poulton_rml,excepted_endpoints,282
poulton_rml,exceptions,11
poulton_rml,hold_slack_ns,0.149402
poulton_rml,max_delays_ns,12.711
poulton_rml,period_ns,8.474
poulton_rml,power_mw,142.612
poulton_rml,setup_slack_ns,1.09796
poulton_rml,synth_cells,13811
poulton_rml,timed_endpoints,19568
poulton_rml,wire_length_um,1.78939e+06
poulton_rml_133,bench_edge_interval_x100,285
poulton_rml_133,bench_vote_loop_cycles,4
poulton_rml_133,bench_worst_interval_x100,344
poulton_rml_133,cell_area_um2,411675
poulton_rml_133,core_area_um2,8.06616e+06
poulton_rml_133,die_area_um2,8.15741e+06
poulton_rml_133,excepted_endpoints,282
poulton_rml_133,exceptions,11
poulton_rml_133,hold_slack_ns,0.149402
poulton_rml_133,max_delays_ns,11.277
poulton_rml_133,period_ns,7.518
poulton_rml_133,power_mw,160.665
poulton_rml_133,setup_slack_ns,0.141957
poulton_rml_133,synth_cells,13811
poulton_rml_133,timed_endpoints,19568
poulton_rml_133,wire_length_um,1.78939e+06
rml_vote,bench_vote_loop_cycles,4
rml_vote,cell_area_um2,771918
rml_vote,core_area_um2,1.46623e+06
rml_vote,die_area_um2,1.49703e+06
rml_vote,excepted_endpoints,12
rml_vote,exceptions,5
rml_vote,hold_slack_ns,0.101994
rml_vote,max_delays_ns,4.237
rml_vote,period_ns,8.474
rml_vote,power_mw,31.5533
rml_vote,setup_slack_ns,1.04778
rml_vote,synth_cells,30827
rml_vote,timed_endpoints,40219
rml_vote,wire_length_um,2.12433e+06
rml_vote_133,bench_vote_loop_cycles,4
rml_vote_133,cell_area_um2,771918
rml_vote_133,core_area_um2,1.46623e+06
rml_vote_133,die_area_um2,1.49703e+06
rml_vote_133,excepted_endpoints,12
rml_vote_133,exceptions,5
rml_vote_133,hold_slack_ns,0.101994
rml_vote_133,max_delays_ns,3.759
rml_vote_133,period_ns,7.518
rml_vote_133,power_mw,35.5643
rml_vote_133,setup_slack_ns,0.091775
rml_vote_133,synth_cells,30827
rml_vote_133,timed_endpoints,40219
rml_vote_133,wire_length_um,2.12433e+06
