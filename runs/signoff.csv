name,figure,value
pbuf_cluster,bench_cells_per_kcycle,1000
pbuf_cluster,cell_area_um2,3333.28
pbuf_cluster,core_area_um2,5164.82
pbuf_cluster,die_area_um2,5486.75
pbuf_cluster,excepted_endpoints,166
pbuf_cluster,exceptions,11
pbuf_cluster,hold_slack_ns,0.007041
pbuf_cluster,max_delays_ns,2.176
pbuf_cluster,period_ns,1
pbuf_cluster,power_mw,4.07655
pbuf_cluster,setup_slack_ns,0.065647
pbuf_cluster,synth_cells,16024
pbuf_cluster,timed_endpoints,26066
pbuf_cluster,wire_length_um,100953
pbuf_top,bench_cells_per_kcycle,1000
pbuf_top,cell_area_um2,7449.88
pbuf_top,core_area_um2,109847
pbuf_top,die_area_um2,112908
pbuf_top,excepted_endpoints,362
pbuf_top,exceptions,15
pbuf_top,hold_slack_ns,0.009705
pbuf_top,max_delays_ns,1
pbuf_top,period_ns,1
pbuf_top,power_mw,159.025
pbuf_top,setup_slack_ns,0.041035
pbuf_top,synth_cells,30179
pbuf_top,timed_endpoints,63683
pbuf_top,wire_length_um,949147
pbuf_top_2p,bench_cells_per_kcycle,1000
pbuf_top_2p,cell_area_um2,7958.51
pbuf_top_2p,core_area_um2,109847
pbuf_top_2p,die_area_um2,112908
pbuf_top_2p,excepted_endpoints,362
pbuf_top_2p,exceptions,15
pbuf_top_2p,hold_slack_ns,0.002665
pbuf_top_2p,max_delays_ns,1
pbuf_top_2p,period_ns,1
pbuf_top_2p,power_mw,225.968
pbuf_top_2p,setup_slack_ns,0.048044
pbuf_top_2p,synth_cells,34544
pbuf_top_2p,timed_endpoints,70754
pbuf_top_2p,wire_length_um,958713
