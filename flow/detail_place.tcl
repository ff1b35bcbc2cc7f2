# Placement repair and legalization

source flow/libraries.tcl
source flow/settings.tcl
read_db $build_dir/scan.odb
read_sdc constraints/mode_a.sdc
source flow/wire_parasitics.tcl

source flow/free_test_pins.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Put a buffer at every data port
# With the test pins freed, buffer_ports reaches every input but the clocks.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Clone the clock gates per cluster of their flip-flops
source flow/gate_clusters.tcl

# Build the scan enable tree ahead of repair
source flow/scan_enable_tree.tcl

# Repair slew, capacitance and fanout, then legalize
# The fanout limit makes the other high-fanout nets (resets) into buffer
# trees. Slew repair alone strung 44 buffers in a row across the die.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Free the scan enable tree for later repair and report it at SS
foreach net $scan_enable_nets {
  unset_dont_touch [get_nets [$net getName]]
}
foreach inst [concat $scan_enable_buffers [list $port_buffer]] {
  unset_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
report_scan_enable_tree

write_db $build_dir/place.odb
