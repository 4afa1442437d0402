name,figure,value
rml_vote,bench_vote_loop_cycles,4
rml_vote,cell_area_um2,563551
rml_vote,core_area_um2,1.46623e+06
rml_vote,die_area_um2,1.49703e+06
rml_vote,excepted_endpoints,14
rml_vote,exceptions,6
rml_vote,hold_slack_ns,0.092881
rml_vote,max_delays_ns,4.237
rml_vote,period_ns,8.474
rml_vote,power_mw,35.3108
rml_vote,setup_slack_ns,1.89898
rml_vote,synth_cells,17858
rml_vote,timed_endpoints,26889
rml_vote,wire_length_um,1.26009e+06
