# Clock domain crossings

# Bound every crossing to one mode A core period of data path
# Each pair below is one of the synchronized schemes of the crossing table:
# two-flop synchronizers, held data with request and acknowledge, and the
# Gray-pointer FIFO. None of them samples data in a fixed cycle relation,
# so hold is left out and only the wire and logic delay is bounded.
set crossing_bound 888.8

# Time of day, offset and epoch into the core, timestamps back out
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_tod] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tod] -to [get_clocks clk_core]

# Latest local timestamp and the acknowledges into clk_tod
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tod]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tod]

# Peer receive FIFO words, write pointer and reset into clk_tod
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_prx] -to [get_clocks clk_tod]
set_false_path -hold -from [get_clocks clk_prx] -to [get_clocks clk_tod]

# Read pointer and reset back into clk_prx
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_tod] -to [get_clocks clk_prx]
set_false_path -hold -from [get_clocks clk_tod] -to [get_clocks clk_prx]

# Configuration from the APB registers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Status and counter snapshots into the APB registers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Bound each Gray bit of the time of day to 500 ps
# All 48 bits are sampled by separate synchronizers, and their skew with
# clock arrivals must stay under one core period so that a decoded value
# is never more than one tick off. The bound is 56% of a mode A core
# period, which leaves room for the clock skew between the two ends.
set_max_delay 500.0 -ignore_clock_latency -from [get_clocks clk_tod] -to [get_pins {u_tod_sync.u_gray_sync.meta*/D}]
