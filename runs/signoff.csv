name,figure,value
flexe_deskew,bench_egress_gbps,412.43
flexe_deskew,cell_area_um2,12560.5
flexe_deskew,core_area_um2,44775.4
flexe_deskew,die_area_um2,46648.4
flexe_deskew,excepted_endpoints,45770
flexe_deskew,exceptions,32
flexe_deskew,hold_slack_ns,0.001933
flexe_deskew,max_delays_ns,1.3888
flexe_deskew,period_ns,0.8888
flexe_deskew,power_mw,101.712
flexe_deskew,setup_slack_ns,0.006733
flexe_deskew,synth_cells,69318
flexe_deskew,timed_endpoints,123939
flexe_deskew,wire_length_um,631531
