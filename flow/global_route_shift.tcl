# Hold repair in scan shift on the global routes

# The repair of the global route stage times mode A with the test pins
# freed, which bounds the chain paths but not the port paths under the scan
# clock: in shift, clk_core comes from clk_scan through the other side of
# the scan mux, so the mean arrival that the port budgets follow moves, and
# the routed layout of the first closure round missed hold by 0.45 ps at FF
# on four ingress port registers. This session loads the shift
# constraints and repairs hold alone, at the same margin of 12 ps. The shift
# period of 10 ns leaves any path setup slack here, so the buffers it adds
# are capped and listed, and the ECO stage times them in every mode.

source flow/corners.tcl
source flow/settings.tcl
source flow/stage_report.tcl
read_db $build_dir/global_route_mode_a.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source flow/wire_parasitics.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

set block [ord::get_db_block]
estimate_parasitics -global_routing
report_stage global_route_repair shift

set before [llength [$block getInsts]]
set hold_margin [sta::time_sta_ui 12e-12]
source flow/port_hold_margin.tcl
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 0.2 -verbose} message]} {
  puts "global_route_shift: hold repair stopped: $message"
}
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$tod_outside -min 0.0 [get_ports {tod_count* scan_in[16]}]
set added [expr {[llength [$block getInsts]] - $before}]
puts "global_route_shift: $added cells added for hold in shift"

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_shift.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage global_route_shift shift

write_db $build_dir/global_route.odb
