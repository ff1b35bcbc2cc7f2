# Scan ports

# Give each chain port the clock of its chain, half a period outside
set chain_clocks {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_clocks $chain clk_core
}
lappend chain_clocks 16 clk_tod 17 clk_prx 18 pclk

foreach {chain clock} $chain_clocks {
  set outside [at_mean_arrival $clock]
  set half [expr {0.5 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $half [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $half [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Bound the scan enable in shift like an asynchronous input
# The tester changes scan_enable only while every shift clock is quiet, at
# least one shift period ahead of the next clk_scan, clk_tod, clk_prx or
# pclk edge, and the four clocks have no phase relation to each other. So
# only its own wire and buffer delay is bounded, to every chain alike, and
# hold has no meaning for it. It is launched on clk_core with no delay so
# that the timer does not leave its endpoints unclocked.
if {$mode eq "shift"} {
  set_input_delay 0.0 -clock clk_core [get_ports scan_enable]
  set_max_delay 888.8 -ignore_clock_latency -from [get_ports scan_enable]
  set_false_path -hold -from [get_ports scan_enable]
}
