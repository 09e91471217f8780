name,figure,value
fec_decoder,bench_cycles,6128
fec_decoder,bench_payload_gbps,110.24
fec_decoder,cell_area_um2,7550.68
fec_decoder,core_area_um2,18773.2
fec_decoder,die_area_um2,19375.1
fec_decoder,excepted_endpoints,320
fec_decoder,exceptions,11
fec_decoder,hold_slack_ns,0.003575
fec_decoder,max_delays_ns,0.889
fec_decoder,period_ns,0.889
fec_decoder,power_mw,58.0253
fec_decoder,setup_slack_ns,0.003819
fec_decoder,synth_cells,46250
fec_decoder,timed_endpoints,38529
fec_decoder,wire_length_um,328003
