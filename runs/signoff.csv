name,figure,value
css_asap7,bench_cycles_per_pixel,3.33
css_asap7,cell_area_um2,9812.38
css_asap7,core_area_um2,16163.3
css_asap7,die_area_um2,17414.7
css_asap7,excepted_endpoints,1120
css_asap7,exceptions,18
css_asap7,hold_slack_ns,0.007084
css_asap7,max_delays_ns,10.9412
css_asap7,period_ns,0.9412
css_asap7,power_mw,28.5147
css_asap7,setup_slack_ns,0.018325
css_asap7,synth_cells,59689
css_asap7,timed_endpoints,47681
css_asap7,wire_length_um,289555
