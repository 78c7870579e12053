run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,instances
place_lanes128,427d799,place,56.1,0.0,8.6,,,13606.8,98010
place_lanes96,427d799+LANES=96,place,41.6,0.0,4.5,,,12733.2,91253
place_lanes64,427d799+LANES=64,place,39.1,0.0,4.2,,,11962.7,86509
cts_sram_taps,427d799+flow,cts,-972.3,,-1304.5,,,,
cts_scan_enable,427d799+flow,cts,-85.4,-601.8,2.1,,,,
route_lanes128,427d799+flow,global route,-67.1,,4.4,0,,14773.2,
route_first,9184c16+flow,detailed route,22.8,0.0,6.3,0,7,13204.3,100276
signoff_first,9184c16+flow,signoff,33.3,0.0,5.3,0,,13204.3,100276
route_second,fd27f8e+flow,detailed route,11.6,0.0,5.6,0,0,13041.2,97891
signoff_second,fd27f8e+flow,signoff,12.3,0.0,6.9,0,0,13041.2,97891
route_jump,859dfe4,detailed route,10.4,0.0,6.2,0,0,12948.9,96815
cts_scan_order,859dfe4+8c2987c flow,cts,15.4,0.0,7.2,,,,
route_eco,859dfe4+8c2987c flow,eco,4.9,0.0,7.8,0,0,12536.7,91521
signoff_third,8c2987c,signoff,4.7,0.0,7.4,0,0,12536.7,91521
route_margins_a,e347241 with 4.536 um margins,route (global),-411.5,,8.5,,,,
route_margins_b,e347241 with 4.536 um margins,route (global),-158.1,,8.5,,,,
cts_closure_a,e347241,eco,34.3,0.0,8.3,0,0,,
cts_closure_b,e347241+ICGx4 skew 20,eco,18.0,0.0,8.6,0,0,,
cts_closure_c,e347241+ICGx4 skew 0 port tap,eco,17.7,0.0,6.9,0,0,,
cts_closure_c2,e347241+ICGx4 skew 0 port tap+trim,eco,46.3,0.0,6.9,0,0,,
cts_closure_d,7453aaa+port tap,eco,21.1,0.0,8.6,0,0,,
cts_closure_e,7453aaa with gate 50,route (global),-52.9,,5.2,,,,
cts_closure_f,bed4da7,eco,27.5,0.0,8.1,0,0,12513.6,82439
cts_closure_g,bed4da7+skew 0,route (global),-213.2,,8.2,,,,
cts_closure_h,aa55963,eco,28.5,0.0,14.0,0,0,12607.2,83125
signoff_port_buffer,bed4da7,signoff (stopped),27.5,0.0,8.1,0,,12513.6,82439
signoff_fourth,aa55963,signoff,39.7,0.0,12.2,0,0,12607.2,83125
cts_closure_i,a765ddf,eco,28.5,0.0,7.6,0,0,12607.5,83131
signoff_fifth,a765ddf,signoff,36.6,0.0,7.8,0,0,12607.5,83131
grade_first,81df664,route (global),-128.8,,5.8,4837,,,
grade_second,3f13374,eco,7.7,0.0,10.3,0,0,12929.1,85052
grade_third,d9d5454,eco,10.2,0.0,10.3,0,0,12684.7,84973
signoff_grade_second,a9bca51,signoff,0.95,0.0,10.8,0,0,12684.7,84973
tapeout_first,2430b9f+work,eco,16.3,0.0,5.7,0,0,,
tapeout_second,ca1d2bb-one-pass,eco,21.1,0.0,11.0,0,0,,
tapeout_third,ca1d2bb,eco,23.4,0.0,9.4,0,0,12830.1,86633
signoff_tapeout_first,1db04fb,signoff,23.5,0.0,8.6,0,0,12830.1,86633
signoff_tapeout_second,03d2fb1,signoff,23.5,0.0,8.6,0,0,12830.1,86633
signoff_tapeout_third,b0f3f2b,signoff,14.7,0.0,6.3,0,0,12900.6,86244
signoff_tapeout_fourth,b9362c8,signoff,14.7,0.0,6.3,0,0,12900.6,86244
