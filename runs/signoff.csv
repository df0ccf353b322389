name,figure,value
pbuf_cluster,bench_cells_per_kcycle,1000
pbuf_cluster,cell_area_um2,3292.13
pbuf_cluster,core_area_um2,5164.82
pbuf_cluster,die_area_um2,5486.75
pbuf_cluster,excepted_endpoints,166
pbuf_cluster,exceptions,11
pbuf_cluster,hold_slack_ns,0.00718
pbuf_cluster,max_delays_ns,2.176
pbuf_cluster,period_ns,1
pbuf_cluster,power_mw,3.90076
pbuf_cluster,setup_slack_ns,0.063143
pbuf_cluster,synth_cells,15812
pbuf_cluster,timed_endpoints,25679
pbuf_cluster,wire_length_um,94900.1
pbuf_top,bench_cells_per_kcycle,1000
pbuf_top,cell_area_um2,7518.51
pbuf_top,core_area_um2,109847
pbuf_top,die_area_um2,112908
pbuf_top,excepted_endpoints,362
pbuf_top,exceptions,15
pbuf_top,hold_slack_ns,0.007996
pbuf_top,max_delays_ns,1
pbuf_top,period_ns,1
pbuf_top,power_mw,158.195
pbuf_top,setup_slack_ns,0.051099
pbuf_top,synth_cells,30215
pbuf_top,timed_endpoints,63627
pbuf_top,wire_length_um,991086
pbuf_top_2p,bench_cells_per_kcycle,1000
pbuf_top_2p,cell_area_um2,8037.02
pbuf_top_2p,core_area_um2,109847
pbuf_top_2p,die_area_um2,112908
pbuf_top_2p,excepted_endpoints,362
pbuf_top_2p,exceptions,15
pbuf_top_2p,hold_slack_ns,0.011595
pbuf_top_2p,max_delays_ns,1
pbuf_top_2p,period_ns,1
pbuf_top_2p,power_mw,225.107
pbuf_top_2p,setup_slack_ns,0.042605
pbuf_top_2p,synth_cells,34541
pbuf_top_2p,timed_endpoints,70698
pbuf_top_2p,wire_length_um,1.03472e+06
