name,figure,value
rss,cell_area_um2,26327.5
rss,core_area_um2,52202.5
rss,die_area_um2,54247.9
rss,hold_slack_ns,0.014694
rss,period_ns,1.176
rss,power_mw,62.4786
rss,setup_slack_ns,0.038652
rss,synth_cells,121885
rss,wire_length_um,963677
