name,figure,value
daroca_isp,bench_pixels_per_cycle,2
daroca_isp,cell_area_um2,6351.11
daroca_isp,core_area_um2,90441
daroca_isp,die_area_um2,93074.3
daroca_isp,excepted_endpoints,958
daroca_isp,exceptions,18
daroca_isp,hold_slack_ns,0.005132
daroca_isp,max_delays_ns,17.2745
daroca_isp,period_ns,1
daroca_isp,power_mw,71.8095
daroca_isp,setup_slack_ns,0.021058
daroca_isp,synth_cells,43720
daroca_isp,timed_endpoints,31191
daroca_isp,wire_length_um,375803
daroca_isp_1100,bench_pixels_per_cycle,2
daroca_isp_1100,cell_area_um2,6425.65
daroca_isp_1100,core_area_um2,90441
daroca_isp_1100,die_area_um2,93074.3
daroca_isp_1100,excepted_endpoints,958
daroca_isp_1100,exceptions,18
daroca_isp_1100,hold_slack_ns,0.004996
daroca_isp_1100,max_delays_ns,17.1835
daroca_isp_1100,period_ns,0.909
daroca_isp_1100,power_mw,76.2389
daroca_isp_1100,setup_slack_ns,0.026591
daroca_isp_1100,synth_cells,43920
daroca_isp_1100,timed_endpoints,31205
daroca_isp_1100,wire_length_um,364228
daroca_isp_eco1,bench_pixels_per_cycle,2
daroca_isp_eco1,cell_area_um2,6360.98
daroca_isp_eco1,core_area_um2,90441
daroca_isp_eco1,die_area_um2,93074.3
daroca_isp_eco1,excepted_endpoints,962
daroca_isp_eco1,exceptions,18
daroca_isp_eco1,hold_slack_ns,0.004942
daroca_isp_eco1,max_delays_ns,17.2745
daroca_isp_eco1,period_ns,1
daroca_isp_eco1,power_mw,71.8121
daroca_isp_eco1,setup_slack_ns,0.021292
daroca_isp_eco1,synth_cells,43920
daroca_isp_eco1,timed_endpoints,31205
daroca_isp_eco1,wire_length_um,377980
