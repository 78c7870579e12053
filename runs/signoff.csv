name,figure,value
rlnc_decoder,bench_ingress_stall_cycles,4
rlnc_decoder,bench_packet_cycles,69
rlnc_decoder,bench_release_latency_cycles,6
rlnc_decoder,cell_area_um2,12607.5
rlnc_decoder,core_area_um2,58162.3
rlnc_decoder,die_area_um2,61222
rlnc_decoder,excepted_endpoints,326
rlnc_decoder,exceptions,10
rlnc_decoder,hold_slack_ns,0.00779
rlnc_decoder,max_delays_ns,0.9
rlnc_decoder,period_ns,0.9
rlnc_decoder,power_mw,117.702
rlnc_decoder,setup_slack_ns,0.03658
rlnc_decoder,synth_cells,70848
rlnc_decoder,timed_endpoints,62460
rlnc_decoder,wire_length_um,1.13806e+06
rlnc_decoder_1g25,bench_ingress_stall_cycles,4
rlnc_decoder_1g25,bench_packet_cycles,69
rlnc_decoder_1g25,bench_release_latency_cycles,6
rlnc_decoder_1g25,cell_area_um2,12900.6
rlnc_decoder_1g25,core_area_um2,58162.3
rlnc_decoder_1g25,die_area_um2,61222
rlnc_decoder_1g25,excepted_endpoints,331
rlnc_decoder_1g25,exceptions,10
rlnc_decoder_1g25,hold_slack_ns,0.00634
rlnc_decoder_1g25,max_delays_ns,1.7
rlnc_decoder_1g25,period_ns,0.8
rlnc_decoder_1g25,power_mw,128.088
rlnc_decoder_1g25,setup_slack_ns,0.014717
rlnc_decoder_1g25,synth_cells,72429
rlnc_decoder_1g25,timed_endpoints,77582
rlnc_decoder_1g25,wire_length_um,1.12268e+06
rlnc_decoder_dependent,bench_ingress_stall_cycles,4
rlnc_decoder_dependent,bench_packet_cycles,69
rlnc_decoder_dependent,bench_release_latency_cycles,6
rlnc_decoder_dependent,cell_area_um2,12659.3
rlnc_decoder_dependent,core_area_um2,58162.3
rlnc_decoder_dependent,die_area_um2,61222
rlnc_decoder_dependent,excepted_endpoints,326
rlnc_decoder_dependent,exceptions,10
rlnc_decoder_dependent,hold_slack_ns,0.00779
rlnc_decoder_dependent,max_delays_ns,0.9
rlnc_decoder_dependent,period_ns,0.9
rlnc_decoder_dependent,power_mw,117.766
rlnc_decoder_dependent,setup_slack_ns,0.035515
rlnc_decoder_dependent,synth_cells,70480
rlnc_decoder_dependent,timed_endpoints,62592
rlnc_decoder_dependent,wire_length_um,1.14188e+06
