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

# Repair slew, capacitance and fanout, then legalize
# The fanout limit makes the high-fanout nets (scan enable, resets) into
# buffer trees. Slew repair alone strung 44 buffers in a row across the die.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/place.odb
