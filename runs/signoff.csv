name,figure,value
flexe_deskew,bench_egress_gbps,412.43
flexe_deskew,cell_area_um2,12529.3
flexe_deskew,core_area_um2,44775.4
flexe_deskew,die_area_um2,46648.4
flexe_deskew,excepted_endpoints,45602
flexe_deskew,exceptions,34
flexe_deskew,hold_slack_ns,0.001925
flexe_deskew,max_delays_ns,1.3888
flexe_deskew,period_ns,0.8888
flexe_deskew,power_mw,101.233
flexe_deskew,setup_slack_ns,0.007017
flexe_deskew,synth_cells,69299
flexe_deskew,timed_endpoints,123989
flexe_deskew,wire_length_um,634841
