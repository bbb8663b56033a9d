name,figure,value
daroca_isp,bench_pixels_per_cycle,2
daroca_isp,cell_area_um2,6346.35
daroca_isp,core_area_um2,90441
daroca_isp,die_area_um2,93074.3
daroca_isp,excepted_endpoints,960
daroca_isp,exceptions,18
daroca_isp,hold_slack_ns,0.006371
daroca_isp,max_delays_ns,17.2745
daroca_isp,period_ns,1
daroca_isp,power_mw,71.7417
daroca_isp,setup_slack_ns,0.014242
daroca_isp,synth_cells,43646
daroca_isp,timed_endpoints,31271
daroca_isp,wire_length_um,373967
daroca_isp_1100,bench_pixels_per_cycle,2
daroca_isp_1100,cell_area_um2,6476.07
daroca_isp_1100,core_area_um2,90441
daroca_isp_1100,die_area_um2,93074.3
daroca_isp_1100,excepted_endpoints,960
daroca_isp_1100,exceptions,18
daroca_isp_1100,hold_slack_ns,0.00608
daroca_isp_1100,max_delays_ns,17.1835
daroca_isp_1100,period_ns,0.909
daroca_isp_1100,power_mw,76.1314
daroca_isp_1100,setup_slack_ns,0.029552
daroca_isp_1100,synth_cells,43888
daroca_isp_1100,timed_endpoints,31283
daroca_isp_1100,wire_length_um,361835
