name,figure,value
flexe_deskew,bench_egress_gbps,412.43
flexe_deskew,cell_area_um2,14022.2
flexe_deskew,core_area_um2,47043.9
flexe_deskew,die_area_um2,48963.1
flexe_deskew,excepted_endpoints,44142
flexe_deskew,exceptions,32
flexe_deskew,hold_slack_ns,-0.017555
flexe_deskew,max_delays_ns,1.3888
flexe_deskew,period_ns,0.8888
flexe_deskew,power_mw,133.898
flexe_deskew,setup_slack_ns,-0.001752
flexe_deskew,synth_cells,83010
flexe_deskew,timed_endpoints,122561
flexe_deskew,wire_length_um,724731
