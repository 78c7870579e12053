name,figure,value
rlnc_decoder,bench_ingress_stall_cycles,4
rlnc_decoder,bench_packet_cycles,69
rlnc_decoder,bench_release_latency_cycles,6
rlnc_decoder,cell_area_um2,12536.7
rlnc_decoder,core_area_um2,58162.3
rlnc_decoder,die_area_um2,60390.6
rlnc_decoder,excepted_endpoints,432
rlnc_decoder,exceptions,8
rlnc_decoder,hold_slack_ns,0.007435
rlnc_decoder,max_delays_ns,0.9
rlnc_decoder,period_ns,0.9
rlnc_decoder,power_mw,117.352
rlnc_decoder,setup_slack_ns,0.004682
rlnc_decoder,synth_cells,70848
rlnc_decoder,timed_endpoints,62460
rlnc_decoder,wire_length_um,1.14297e+06
