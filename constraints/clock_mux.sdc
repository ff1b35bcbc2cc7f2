# PLL and scan clock muxes

# Check the pulse width at both mux outputs
set_min_pulse_width 440.0 [get_pins u_clock_reset.u_pll_join/Y]
set_min_pulse_width 440.0 [get_pins u_clock_reset.u_scan_mux.u_join/Y]

# Bound the enable handshake between the two PLL halves
# Each enable is read only through a two-flop synchronizer clocked by the
# other PLL, which runs at an unrelated frequency, so there is no hold relation.
set_max_delay 888.8 -ignore_clock_latency \
  -from [get_pins u_clock_reset.u_enable_a/CLK] -to [get_pins u_clock_reset.u_other_b_meta/D]
set_false_path -hold \
  -from [get_pins u_clock_reset.u_enable_a/CLK] -to [get_pins u_clock_reset.u_other_b_meta/D]

# The B enable is held at 0 in mode A, so this pair is timed in mode B and shift
set_max_delay 888.8 -ignore_clock_latency \
  -from [get_pins u_clock_reset.u_enable_b/CLK] -to [get_pins u_clock_reset.u_other_a_meta/D]
set_false_path -hold \
  -from [get_pins u_clock_reset.u_enable_b/CLK] -to [get_pins u_clock_reset.u_other_a_meta/D]

# Bound the PLL mark of each core edge in scan test
# In mode B the mark samples the B enable half a clk_core period after that
# enable changes, a path inside clk_core, and in mode A the enable is held
# at 0. In shift the core runs from clk_scan, which has no phase relation to
# PLL B, so the path is bounded like the enable handshake and has no hold
# relation there.
if {$mode eq "shift"} {
  set_max_delay 888.8 -ignore_clock_latency \
    -from [get_pins u_clock_reset.u_enable_b/CLK] -to [get_pins u_clock_reset.edge_from_b*/D]
  set_false_path -hold \
    -from [get_pins u_clock_reset.u_enable_b/CLK] -to [get_pins u_clock_reset.edge_from_b*/D]
}
