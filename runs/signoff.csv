name,figure,value
frl_decoder,bench_line_gbps,42.803
frl_decoder,bench_lost_items,0
frl_decoder,cell_area_um2,9559.2
frl_decoder,core_area_um2,20304.5
frl_decoder,die_area_um2,21486
frl_decoder,excepted_endpoints,179
frl_decoder,exceptions,18
frl_decoder,hold_slack_ns,0.005568
frl_decoder,max_delays_ns,0.94118
frl_decoder,period_ns,0.94118
frl_decoder,power_mw,30.4873
frl_decoder,setup_slack_ns,0.002825
frl_decoder,synth_cells,51702
frl_decoder,timed_endpoints,46624
frl_decoder,wire_length_um,663251
