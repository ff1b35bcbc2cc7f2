# Free the test pins for repair

# Open scan_enable and test_mode, which mode A holds at 0
# With scan_enable free, the shift paths from each scan output to the next
# scan input are timed for hold too, and the enable's own buffer tree is
# bounded as in the shift mode. With test_mode free, the reset bypass
# around each synchronizer is bounded like the reset port itself.
unset_case_analysis [get_ports {scan_enable test_mode}]
set_input_delay 0.0 -clock clk_core [get_ports scan_enable]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports scan_enable]
set_false_path -hold -from [get_ports scan_enable]
