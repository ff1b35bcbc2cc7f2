# Global routing

source flow/corners.tcl
source flow/settings.tcl
source flow/stage_report.tcl
read_db $build_dir/cts_repair.odb
set ::clock_tree_built 1
read_sdc constraints/mode_a.sdc
source flow/wire_parasitics.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Collect the clk_core trunk from the mux to the region taps
# The trunk is the mux output, the root net and the nets of the branch and
# column buffers that the clock tree stage places by name.
set mux [$block findInst u_clock_reset.u_scan_mux.u_join]
set trunk_nets [list [[$mux findITerm Y] getNet] [$block findNet clk_core_root]]
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $trunk_nets] != 8} {
  error "global_route: expected the mux, root, two branch and four column nets on the trunk"
}

# Give the trunk double spacing on M6 and M7 at the minimum width
# The kit allows widths of odd multiples of the minimum only (M6.W.3 and
# M7.W.3), so the rule widens the spacing alone.
set ndr_widths {}
set ndr_spacings {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend ndr_widths $layer_name [expr {double([$layer getWidth]) / $dbu}]
  lappend ndr_spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $ndr_widths -spacing $ndr_spacings
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "global_route: trunk [join [lmap net $trunk_nets {$net getName}] {, }]"

# Give every constant input its own tie cell
# Synthesis leaves one tie cell for each constant, and the placer put the
# tie-low at the south edge with six of its loads at the north edge, 180 um
# away. Its slew came 0.9 ps over the 320 ps limit at FF on the second
# closure round's layout, and the slew repair leaves tie nets alone.
# repair_tie_fanout stopped with a signal 8 in the placer here, so each load
# gets a copy of its tie cell at its own place, legalized before routing.
set tie_count 0
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)x1_} [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set loads [lmap iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  foreach load [lrange $loads 1 end] {
    set tie [odb::dbInst_create $block [$inst getMaster] tie_$tie_count]
    set net [odb::dbNet_create $block tie_${tie_count}_net]
    [$tie findITerm [[$output getMTerm] getName]] connect $net
    $load disconnect
    $load connect $net
    lassign [[$load getInst] getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr tie_count
  }
}
puts "global_route: $tie_count tie cells added, one for each constant input"
detailed_placement
check_placement -verbose
global_connect

# Route the clock trees above the leaves on M6 and M7
# Only nets that drive no register pin count as clock nets here, so the
# leaves reach their flip-flops on the signal layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $min_routing_layer 0.4
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

# Judge timing on the global routes
estimate_parasitics -global_routing
report_stage global_route mode_a

# Repair slew and capacitance, then setup and hold, on the global routes
# The first route can take the trunk's double width and spacing off a net
# to clear its overflow (GRT-0273), which an incremental route may not do,
# so those finish with the overflow allowed and report it. Detailed routing
# starts only after the last report shows none.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair.rpt

# Repair slew on the test pins' trees too
# The first repair above runs with test_mode held at 0, which leaves its
# buffer tree and the reset inputs of the clock mux unrepaired, and their
# routed slew reached 858 ps against the 320 ps limit.
source flow/free_test_pins.tcl
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -verbose

# Repair hold to 12 ps on the global routes
# Extraction of the detailed routes took 5.6 ps from the worst hold path of
# release 1.0 (10 ps here, 4.39 ps at FF in sign-off), and the integration
# notes reserve 6 ps of hold inside the block for flat timing at the top.
set hold_margin [sta::time_sta_ui 12e-12]
source flow/port_hold_margin.tcl

# Cap the hold buffers on the global routes
# Uncapped, the repair went on adding buffers at the peer receive port
# registers with no gain (2,800 buffers, total slack stuck at -337 ps), so
# it is capped. On the current tree it cleared all but one scan input with
# about 70 buffers and then added a buffer every eight seconds with no gain
# (-3.8 ps at u_lane2.u_read.current_word[117]/SI after 200). On the
# regional tree it reached a cap of 0.2% at 194 buffers with hold at
# +3.6 ps, and 0.5% served release 1.0. With the clock gates of release 1.1
# and a margin of 16 ps, 6,247 endpoints needed repair and the cap of 0.5%
# stopped it at 429 buffers with -2.9 ps left, so the cap is now 1.5%.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1.5 -verbose} message]} {
  puts "global_route: hold repair stopped: $message"
}
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$tod_outside -min 0.0 [get_ports {tod_count* scan_in[16]}]
set_case_analysis 0 [get_ports {scan_enable test_mode}]

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage global_route_repair mode_a

write_db $build_dir/global_route_mode_a.odb
