name,figure,value
flexe_deskew,bench_egress_gbps,412.43
flexe_deskew,cell_area_um2,12553.1
flexe_deskew,core_area_um2,44823.7
flexe_deskew,die_area_um2,46697.5
flexe_deskew,excepted_endpoints,45710
flexe_deskew,exceptions,32
flexe_deskew,hold_slack_ns,0.003704
flexe_deskew,max_delays_ns,1.3888
flexe_deskew,period_ns,0.8888
flexe_deskew,power_mw,101.861
flexe_deskew,setup_slack_ns,0.015766
flexe_deskew,synth_cells,69564
flexe_deskew,timed_endpoints,124017
flexe_deskew,wire_length_um,635378
