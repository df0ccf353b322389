name,figure,value
pbuf_cluster,bench_cells_per_kcycle,1000
pbuf_cluster,cell_area_um2,3324.94
pbuf_cluster,core_area_um2,5164.82
pbuf_cluster,die_area_um2,5486.75
pbuf_cluster,excepted_endpoints,166
pbuf_cluster,exceptions,11
pbuf_cluster,hold_slack_ns,0.008332
pbuf_cluster,max_delays_ns,2.176
pbuf_cluster,period_ns,1
pbuf_cluster,power_mw,4.02915
pbuf_cluster,setup_slack_ns,0.069043
pbuf_cluster,synth_cells,15957
pbuf_cluster,timed_endpoints,26066
pbuf_cluster,wire_length_um,100202
pbuf_top,bench_cells_per_kcycle,1000
pbuf_top,cell_area_um2,7416.77
pbuf_top,core_area_um2,109847
pbuf_top,die_area_um2,112908
pbuf_top,excepted_endpoints,362
pbuf_top,exceptions,15
pbuf_top,hold_slack_ns,0.011751
pbuf_top,max_delays_ns,1
pbuf_top,period_ns,1
pbuf_top,power_mw,158.542
pbuf_top,setup_slack_ns,0.04475
pbuf_top,synth_cells,30179
pbuf_top,timed_endpoints,63683
pbuf_top,wire_length_um,949316
pbuf_top_2p,bench_cells_per_kcycle,1000
pbuf_top_2p,cell_area_um2,8148.14
pbuf_top_2p,core_area_um2,109847
pbuf_top_2p,die_area_um2,112908
pbuf_top_2p,excepted_endpoints,362
pbuf_top_2p,exceptions,15
pbuf_top_2p,hold_slack_ns,0.00811
pbuf_top_2p,max_delays_ns,1
pbuf_top_2p,period_ns,1
pbuf_top_2p,power_mw,226.544
pbuf_top_2p,setup_slack_ns,0.048056
pbuf_top_2p,synth_cells,34544
pbuf_top_2p,timed_endpoints,70754
pbuf_top_2p,wire_length_um,987078
