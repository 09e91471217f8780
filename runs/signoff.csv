name,figure,value
fec_decoder,bench_cycles,6128
fec_decoder,bench_payload_gbps,110.24
fec_decoder,cell_area_um2,7648.49
fec_decoder,core_area_um2,18773.2
fec_decoder,die_area_um2,19375.1
fec_decoder,excepted_endpoints,323
fec_decoder,exceptions,11
fec_decoder,hold_slack_ns,0.001759
fec_decoder,max_delays_ns,0.889
fec_decoder,period_ns,0.889
fec_decoder,power_mw,58.2686
fec_decoder,setup_slack_ns,0.018328
fec_decoder,synth_cells,46587
fec_decoder,timed_endpoints,38549
fec_decoder,wire_length_um,335139
fec_decoder_eco,bench_cycles,6128
fec_decoder_eco,bench_payload_gbps,110.24
fec_decoder_eco,cell_area_um2,7579.7
fec_decoder_eco,core_area_um2,18773.2
fec_decoder_eco,die_area_um2,19375.1
fec_decoder_eco,excepted_endpoints,320
fec_decoder_eco,exceptions,11
fec_decoder_eco,hold_slack_ns,0.004034
fec_decoder_eco,max_delays_ns,0.889
fec_decoder_eco,period_ns,0.889
fec_decoder_eco,power_mw,58.0276
fec_decoder_eco,setup_slack_ns,0.003539
fec_decoder_eco,synth_cells,46422
fec_decoder_eco,timed_endpoints,38529
fec_decoder_eco,wire_length_um,329409
