name,figure,value
rmsc,bench_bayer_pixels_per_cycle,2
rmsc,bench_cycles,20480
rmsc,bench_output_end_ns,25192.8
rmsc,bench_output_start_ns,6989.4
rmsc,cell_area_um2,15387.5
rmsc,core_area_um2,54454.4
rmsc,die_area_um2,56649.8
rmsc,excepted_endpoints,1504
rmsc,exceptions,27
rmsc,hold_slack_ns,0.001675
rmsc,max_delays_ns,10.8889
rmsc,period_ns,0.88888
rmsc,power_mw,100.191
rmsc,setup_slack_ns,0.012453
rmsc,synth_cells,89611
rmsc,timed_endpoints,162084
rmsc,wire_length_um,707539
