name,figure,value
daroca_isp,bench_pixels_per_cycle,2
daroca_isp,cell_area_um2,6350.89
daroca_isp,core_area_um2,90441
daroca_isp,die_area_um2,93074.3
daroca_isp,excepted_endpoints,958
daroca_isp,exceptions,18
daroca_isp,hold_slack_ns,3.4e-05
daroca_isp,max_delays_ns,17.2745
daroca_isp,period_ns,1
daroca_isp,power_mw,71.8095
daroca_isp,setup_slack_ns,0.020404
daroca_isp,synth_cells,43720
daroca_isp,timed_endpoints,31191
daroca_isp,wire_length_um,375751
daroca_isp_eco1,bench_pixels_per_cycle,2
daroca_isp_eco1,cell_area_um2,6360.83
daroca_isp_eco1,core_area_um2,90441
daroca_isp_eco1,die_area_um2,93074.3
daroca_isp_eco1,excepted_endpoints,962
daroca_isp_eco1,exceptions,18
daroca_isp_eco1,hold_slack_ns,0.005079
daroca_isp_eco1,max_delays_ns,17.2745
daroca_isp_eco1,period_ns,1
daroca_isp_eco1,power_mw,71.8122
daroca_isp_eco1,setup_slack_ns,0.020617
daroca_isp_eco1,synth_cells,43920
daroca_isp_eco1,timed_endpoints,31205
daroca_isp_eco1,wire_length_um,377924
