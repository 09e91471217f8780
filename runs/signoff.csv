name,figure,value
fec_decoder,bench_cycles,6128
fec_decoder,bench_payload_gbps,110.24
fec_decoder,cell_area_um2,7663.19
fec_decoder,core_area_um2,18773.2
fec_decoder,die_area_um2,19375.1
fec_decoder,excepted_endpoints,320
fec_decoder,exceptions,11
fec_decoder,hold_slack_ns,0.003049
fec_decoder,max_delays_ns,0.889
fec_decoder,period_ns,0.889
fec_decoder,power_mw,86.2148
fec_decoder,setup_slack_ns,0.005739
fec_decoder,synth_cells,46362
fec_decoder,timed_endpoints,38525
fec_decoder,wire_length_um,340180
