name,figure,value
pbuf_cluster,bench_cells_per_kcycle,1000
pbuf_cluster,cell_area_um2,3328.44
pbuf_cluster,core_area_um2,5164.82
pbuf_cluster,die_area_um2,5486.75
pbuf_cluster,excepted_endpoints,166
pbuf_cluster,exceptions,11
pbuf_cluster,hold_slack_ns,0.008844
pbuf_cluster,max_delays_ns,2.176
pbuf_cluster,period_ns,1
pbuf_cluster,power_mw,3.77046
pbuf_cluster,setup_slack_ns,0.053079
pbuf_cluster,synth_cells,16077
pbuf_cluster,timed_endpoints,25534
pbuf_cluster,wire_length_um,94779.4
pbuf_top,bench_cells_per_kcycle,1000
pbuf_top,cell_area_um2,7355.62
pbuf_top,core_area_um2,109847
pbuf_top,die_area_um2,112908
pbuf_top,excepted_endpoints,360
pbuf_top,exceptions,15
pbuf_top,hold_slack_ns,0.004332
pbuf_top,max_delays_ns,1
pbuf_top,period_ns,1
pbuf_top,power_mw,157.484
pbuf_top,setup_slack_ns,0.043924
pbuf_top,synth_cells,30253
pbuf_top,timed_endpoints,63593
pbuf_top,wire_length_um,948059
pbuf_top_2p,bench_cells_per_kcycle,1000
pbuf_top_2p,cell_area_um2,8047.94
pbuf_top_2p,core_area_um2,109847
pbuf_top_2p,die_area_um2,112908
pbuf_top_2p,excepted_endpoints,360
pbuf_top_2p,exceptions,15
pbuf_top_2p,hold_slack_ns,0.011889
pbuf_top_2p,max_delays_ns,1
pbuf_top_2p,period_ns,1
pbuf_top_2p,power_mw,225.077
pbuf_top_2p,setup_slack_ns,0.049147
pbuf_top_2p,synth_cells,34404
pbuf_top_2p,timed_endpoints,70472
pbuf_top_2p,wire_length_um,1.11189e+06
