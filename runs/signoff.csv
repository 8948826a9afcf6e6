name,figure,value
css_asap7,bench_cycles_per_pixel,3.33
css_asap7,cell_area_um2,10158.4
css_asap7,core_area_um2,15863.8
css_asap7,die_area_um2,17103.8
css_asap7,excepted_endpoints,1120
css_asap7,exceptions,18
css_asap7,hold_slack_ns,0.010112
css_asap7,max_delays_ns,10.9412
css_asap7,period_ns,0.9412
css_asap7,power_mw,24.4921
css_asap7,setup_slack_ns,0.010081
css_asap7,synth_cells,54034
css_asap7,timed_endpoints,49445
css_asap7,wire_length_um,312231
css_asap7_1180,bench_cycles_per_pixel,3.33
css_asap7_1180,cell_area_um2,10268.7
css_asap7_1180,core_area_um2,15863.8
css_asap7_1180,die_area_um2,17103.8
css_asap7_1180,excepted_endpoints,1120
css_asap7_1180,exceptions,18
css_asap7_1180,hold_slack_ns,0.010163
css_asap7_1180,max_delays_ns,10.847
css_asap7_1180,period_ns,0.847
css_asap7_1180,pixel_rate_mpx_s,354.546
css_asap7_1180,power_mw,28.6693
css_asap7_1180,setup_slack_ns,0.005066
css_asap7_1180,synth_cells,54440
css_asap7_1180,timed_endpoints,49445
css_asap7_1180,wire_length_um,312808
css_asap7_1180_eco1,bench_cycles_per_pixel,3.33
css_asap7_1180_eco1,cell_area_um2,10234.7
css_asap7_1180_eco1,core_area_um2,15863.8
css_asap7_1180_eco1,die_area_um2,17103.8
css_asap7_1180_eco1,excepted_endpoints,1122
css_asap7_1180_eco1,exceptions,18
css_asap7_1180_eco1,hold_slack_ns,0.009956
css_asap7_1180_eco1,max_delays_ns,10.847
css_asap7_1180_eco1,period_ns,0.847
css_asap7_1180_eco1,pixel_rate_mpx_s,354.546
css_asap7_1180_eco1,power_mw,24.1589
css_asap7_1180_eco1,setup_slack_ns,0.00458
css_asap7_1180_eco1,synth_cells,54373
css_asap7_1180_eco1,timed_endpoints,49466
css_asap7_1180_eco1,wire_length_um,308936
css_asap7_eco1,bench_cycles_per_pixel,3.33
css_asap7_eco1,cell_area_um2,10079.2
css_asap7_eco1,core_area_um2,15863.8
css_asap7_eco1,die_area_um2,17103.8
css_asap7_eco1,excepted_endpoints,1122
css_asap7_eco1,exceptions,18
css_asap7_eco1,hold_slack_ns,0.008298
css_asap7_eco1,max_delays_ns,10.9412
css_asap7_eco1,period_ns,0.9412
css_asap7_eco1,power_mw,21.0994
css_asap7_eco1,setup_slack_ns,0.010101
css_asap7_eco1,synth_cells,54209
css_asap7_eco1,timed_endpoints,49466
css_asap7_eco1,wire_length_um,306898
css_ihp,bench_cycles_per_pixel,5
css_ihp,cell_area_um2,1.60065e+06
css_ihp,core_area_um2,2.60779e+06
css_ihp,die_area_um2,2.66241e+06
css_ihp,excepted_endpoints,3892
css_ihp,exceptions,18
css_ihp,hold_slack_ns,0.058916
css_ihp,max_delays_ns,45.7143
css_ihp,period_ns,5.7143
css_ihp,power_mw,104.715
css_ihp,setup_slack_ns,0.497067
css_ihp,synth_cells,76279
css_ihp,timed_endpoints,51801
css_ihp,wire_length_um,4.28173e+06
css_ihp_eco1,bench_cycles_per_pixel,5
css_ihp_eco1,cell_area_um2,1.58253e+06
css_ihp_eco1,core_area_um2,2.60779e+06
css_ihp_eco1,die_area_um2,2.66241e+06
css_ihp_eco1,excepted_endpoints,3894
css_ihp_eco1,exceptions,18
css_ihp_eco1,hold_slack_ns,0.073468
css_ihp_eco1,max_delays_ns,45.7143
css_ihp_eco1,period_ns,5.7143
css_ihp_eco1,power_mw,96.3411
css_ihp_eco1,setup_slack_ns,0.027895
css_ihp_eco1,synth_cells,76243
css_ihp_eco1,timed_endpoints,51850
css_ihp_eco1,wire_length_um,4.2186e+06
