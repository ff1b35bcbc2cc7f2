# Clock tree

source flow/corners.tcl
source flow/settings.tcl
source flow/stage_report.tcl
source flow/clock_regions.tcl
read_db $build_dir/place.odb
read_sdc constraints/mode_a.sdc
source flow/wire_parasitics.tcl

# Estimate clock wires on M7
# The trunk and the upper tree levels are routed on M6 and M7. On the
# routed layout of the first closure round, estimates on M5 put the region
# means 30 ps late and let the long trunk wires look slower than they were,
# so the west slices seemed latest; on M7 the estimates came within 7 ps
# of the extracted means, region by region (runs/clock_tree.rst).
set_wire_rc -clock -layer M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set clock_buffer BUFx12f_ASAP7_75t_SL

# Take the SRAM clock pins off the core clock
# The tree builder puts macros on a tree of their own that comes out well
# ahead of the flip-flops, so the SRAMs are hung on the trunk below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Choose the clock mux cells for rise and fall balance
# The wrappers instantiate RVT NAND2x1p5 cells. Each edge passes one rising
# and one falling stage in each NAND pair, but the stages are not equal:
# with all six cells in SLVT the scan mux output's rise came 5.6 ps later
# than its fall in mode_a at SS on the routed layout of the first closure
# round, against the specification's 2 ps. scripts/clock_mux_balance.tcl
# tried each cell in RVT, LVT and SLVT and at sizes x1p5 and x2 on that
# layout's parasitics, at every corner in both modes (runs/clock_mux.rst):
# an RVT last NAND and a NAND2x2 gate on PLL A gave 0.71 ps at worst, for
# about 7 ps more delay than all SLVT. PLL B's gate is RVT, and the scan
# path stays SLVT, since its duty cycle has no floor in shift.
set mux_masters {
  u_clock_reset.u_gate_a NAND2x2_ASAP7_75t_SL
  u_clock_reset.u_gate_b NAND2x1p5_ASAP7_75t_R
  u_clock_reset.u_pll_join NAND2x1p5_ASAP7_75t_SL
  u_clock_reset.u_scan_mux.u_path0 NAND2x1p5_ASAP7_75t_SL
  u_clock_reset.u_scan_mux.u_path1 NAND2x1p5_ASAP7_75t_SL
  u_clock_reset.u_scan_mux.u_join NAND2x1p5_ASAP7_75t_R
}
dict for {name master_name} $mux_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: clock mux cell $name not found"
  }
  $inst swapMaster [$db findMaster $master_name]
  puts "cts: clock mux cell $name is $master_name"
}

# Put a root buffer right beside the mux output
# The mux ends in a NAND2x1p5, which is too weak to drive the tree's first
# wires. The tree is then built from the buffer's output. The root is a
# BUFx8, whose small input loads the last NAND little; the choice of mux
# cells above was measured with it. A load added on the first NAND of the
# scan mux made the mismatch worse, since it slowed the last NAND's input.
set mux [$block findInst u_clock_reset.u_scan_mux.u_join]
set mux_output [$mux findITerm Y]
set mux_net [$mux_output getNet]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
set root_loads [lmap iterm [$mux_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set iterm
}]
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $root_net
}
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] clock_root]
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm Y] connect $root_net
set mux_location [$mux getLocation]
$root_buffer setLocation [lindex $mux_location 0] [expr {[lindex $mux_location 1] + [[$mux getMaster] getHeight]}]
$root_buffer setPlacementStatus PLACED
puts "cts: root buffer clock_root drives [llength $root_loads] clock pins"


# Place a clock buffer that drives a new net
proc add_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Return the flip-flop clock pins that a clock gate drives
proc gated_flops {gate} {
  return [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
}

# Take every flip-flop off its clock gate while the trees are built
# The tree builder puts clock gates on a tree of their own, as it does
# macros, and would leave the gated flip-flops out of the balance. The
# trees are therefore built over all flip-flops, and each gate is put back
# in place of the leaf buffer that its flip-flops got (below).
set gate_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_flops $inst [gated_flops $inst]
  }
}
dict for {gate flops} $gate_flops {
  set clock_pin [$gate findITerm CLK]
  set clock_net [$clock_pin getNet]
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $clock_net
  }
  $clock_pin disconnect
}
puts "cts: [dict size $gate_flops] clock gates taken off [llength [concat {*}[dict values $gate_flops]]] flip-flops"

# Sort the registers below the root into their regions
set bounds [clock_region_bounds]
set port_sides [port_register_sides]
set region_sinks [dict create]
foreach iterm [core_clock_sinks] {
  set inst [$iterm getInst]
  dict lappend region_sinks [clock_region_of $inst $bounds $port_sides] $iterm
}
set region_flops $region_sinks

# Hang each region on its own tap at the centre of its registers
set tap_nets {}
dict for {region sinks} $region_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set tap_net [add_clock_buffer clock_tap_$region $clock_buffer $x $y $root_net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set tap_nets $region $tap_net
  puts [format "cts: tap %s at %.1f, %.1f um drives %d registers" $region \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $sinks]]
}

# Build the trunk from the root buffer to the taps
# The root feeds a west and an east branch buffer right beside it, and
# each of those two column buffers in the middle of the pin channels. Each
# column buffer drives the taps of its slice, north, channel and south, at
# about equal distance, and the outer columns the west or east port
# registers. No trunk buffer stands on an SRAM, and the trunk crosses the
# SRAM row on M6 and M7 only.
# The branch buffers stood first at the middle of their two columns in the
# south strip, which left the root a wire of 121 um to the west branch: on
# the routed layout of the first closure round that wire took 31 ps and
# reached the branch with a 97 ps slew, and the west slices' regions came
# out latest, which set the target of the region matching for all. Beside
# the root, each branch buffer drives the long wires itself.
set column_y [expr {([dict get $bounds row_bottom] + [dict get $bounds row_top]) / 2}]
set columns [dict get $bounds channel_centers]
set trunk_buffer BUFx16f_ASAP7_75t_SL
set branch_nets {}
lassign [$root_buffer getLocation] root_x root_y
set row_height [[$root_buffer getMaster] getHeight]
foreach side {west east} offset {-1 1} {
  set x [expr {$root_x + $offset * 8 * $dbu}]
  set y [expr {$root_y + 2 * $row_height}]
  dict set branch_nets $side [add_clock_buffer clock_trunk_$side $trunk_buffer $x $y $root_net]
}
foreach column {0 1 2 3} {
  set side [expr {$column < 2 ? "west" : "east"}]
  set column_net [add_clock_buffer clock_trunk_column$column $trunk_buffer \
    [lindex $columns $column] $column_y [dict get $branch_nets $side]]
  set regions [list north$column channel$column south$column]
  if {$column == 0} {
    lappend regions west
  }
  if {$column == 3} {
    lappend regions east
  }
  foreach region $regions {
    set input [[$block findInst clock_tap_$region] findITerm A]
    $input disconnect
    $input connect $column_net
  }
}
if {[llength [$root_net getITerms]] != 3} {
  error "cts: the root net should drive only the two branch buffers"
}

# Feed the SRAMs of each pin channel from its column buffer
# Both SRAMs of a slice face their clock pins into the channel, within
# about 50 um of the column buffer, which is upstream of every tap. One
# small feed buffer beside the column buffer loads the column net with a
# single input, which the matching of the regions below takes in. Each
# SRAM then gets its own delay and drive buffers once the regions are
# matched.
set sram_feeds [dict create]
set sram_columns [dict create]
foreach iterm $sram_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set column [lindex [lsort -integer -index 1 [lmap center $columns index {0 1 2 3} {
    list $index [expr {abs($center - $pin_x)}]
  }]] 0 0]
  if {abs([lindex $columns $column] - $pin_x) > 20 * $dbu} {
    error "cts: [[$iterm getInst] getName] has its clock pin outside the pin channels"
  }
  if {![dict exists $sram_feeds $column]} {
    set column_buffer [$block findInst clock_trunk_column$column]
    lassign [$column_buffer getLocation] x y
    set feed_y [expr {$y - 2 * [[$column_buffer getMaster] getHeight]}]
    dict set sram_feeds $column [add_clock_buffer sram_clock_feed$column BUFx4_ASAP7_75t_SL \
      [expr {$x + [[$column_buffer getMaster] getWidth] / 2}] $feed_y \
      [[$column_buffer findITerm Y] getNet]]
  }
  dict lappend sram_columns $column $iterm
}
puts "cts: SRAM feeds from columns [join [lsort [dict keys $sram_feeds]] {, }]"

# Build each region's tree below its tap, and the trees of the other clocks
# Only the tap nets of clk_core are listed, so the trunk above them stays
# as built. Sinks are clustered by place under their leaf buffers, which
# keeps the leaf wires short.
set tree_nets [lmap net [dict values $tap_nets] {$net getName}]
foreach port_name {clk_tod clk_prx pclk} {
  lappend tree_nets [[[$block findBTerm $port_name] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $clock_buffer -buf_list [list $clock_buffer] -apply_ndr none \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -balance_levels

# Let the tree builder's root buffer of each region serve as its tap
# The tree builder puts its own root buffer at the centre of the region,
# behind the tap buffer, which would add one buffer delay to every path.
dict for {region tap_net} $tap_nets {
  set tap [$block findInst clock_tap_$region]
  set feed_net [[$tap findITerm A] getNet]
  set tree_roots [lmap iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $tree_roots] != 1} {
    error "cts: the tap of $region drives [llength $tree_roots] pins, not one tree root"
  }
  set tree_root [[lindex $tree_roots 0] getInst]
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net
  [$tree_root findITerm A] connect $feed_net
  $tree_root rename clock_tap_$region
}

# Put each gate in place of the leaf buffer of its flip-flops
# A gate and its flip-flops' leaf buffer were clustered alike, so most gates
# find one leaf buffer that drives all of their flip-flops. The gate joins
# that buffer's input net, takes the flip-flops back, and the buffer goes
# when nothing is left on it. Gated and ungated flip-flops then sit below
# the same number of stages from the tap, and no gate is a branch point
# above the leaf level. A gate whose flip-flops hang on a port's net or a
# tap joins that net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set replaced 0
set removed 0
dict for {gate flops} $gate_flops {
  set leaf_counts [dict create]
  foreach iterm $flops {
    dict incr leaf_counts [[$iterm getNet] getName]
  }
  set leaf_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]]
  set leaf [net_driver $leaf_net]
  set target_net $leaf_net
  if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]] &&
      ![regexp {^(clock_|sram_)} [$leaf getName]]} {
    set target_net [[$leaf findITerm A] getNet]
    incr replaced
  }
  [$gate findITerm CLK] connect $target_net
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm $flops {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $gated_net
    set old_driver [net_driver $old_net]
    if {[llength [$old_net getITerms]] == 1 && $old_driver ne "" &&
        ![regexp {^(clock_|sram_)} [$old_driver getName]]} {
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
      incr removed
    }
  }
}
puts "cts: $replaced of [dict size $gate_flops] clock gates put in place of leaf buffers, $removed leaf buffers removed"

# Split the parent nets that the gates overload
# The tree builder sized each parent buffer for its leaf buffers alone, and
# most leaf buffers keep some ungated flip-flops, so the gates add to the
# parents' loads. On layout 1.1b one parent drove 27 leaf buffers and gates
# with a slope of 126 ps at FF, and two gates on it differed by 35 ps. A
# parent with more than parent_fanout loads is cloned, and the loads are
# shared between the two by place, so every gate and leaf buffer keeps its
# number of stages from the tap.
set parent_fanout 14
proc load_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
set pending {}
dict for {gate flops} $gate_flops {
  lappend pending [[$gate findITerm CLK] getNet]
}
set split_count 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
      [regexp {^(clock_|sram_)} [$driver getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
  }]
  if {[llength $loads] <= $parent_fanout} {
    continue
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set moved [lmap load [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $load 2}]
  lassign [load_center $moved] x y
  set clone_net [add_clock_buffer [$driver getName]_split$split_count [[$driver getMaster] getName] \
    $x $y [[$driver findITerm A] getNet]]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $clone_net
  }
  incr split_count
  lappend pending $net $clone_net [[$driver findITerm A] getNet]
}
puts "cts: $split_count parent buffers cloned to keep at most $parent_fanout loads below a gate's parent"

# Time the tree as built, before the SRAMs join it
set ::clock_tree_built 1
read_sdc constraints/mode_a.sdc
estimate_parasitics -placement

# Mean clock arrival of a region from every fourth register
proc region_mean_arrival {sinks} {
  sta::find_timing_cmd 0
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $sinks]} {incr index 4} {
    set iterm [lindex $sinks $index]
    set arrival [clock_rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no clock arrival found in a region"
  }
  return [expr {$sum / $count}]
}

# Match the gates to the leaf buffers
# A gate's clock-to-output delay is longer than that of a leaf BUFx12f in
# SLVT, which puts the gated flip-flops behind the ungated ones of their
# region. Each pair of a gate master and a threshold voltage for the ungated
# leaf buffers is tried, and the pair with the shortest late tail, the most
# that any region's latest flip-flop comes after its region's mean, is kept.
# The regions' means are matched below and the SRAMs are set from the mean,
# so that tail sets the skew and the insertion delay. On release 1.1's first
# layout, RVT leaves brought the gated and ungated means within 3 ps but put
# the channel's densest leaves 35 ps after their region's mean.
proc region_late_tail {region_flops} {
  sta::find_timing_cmd 0
  set worst 0.0
  dict for {region sinks} $region_flops {
    set times {}
    foreach iterm $sinks {
      set arrival [clock_rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
    if {![llength $times]} {
      error "cts: no clock arrival found in region $region"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - $mean)}]
  }
  return $worst
}
if {[dict size $gate_flops] > 0} {
  set gated_pins {}
  set ungated_pins {}
  foreach iterm [concat {*}[dict values $region_sinks]] {
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      lappend gated_pins $iterm
    } else {
      lappend ungated_pins $iterm
    }
  }
  set leaf_buffers {}
  foreach iterm $ungated_pins {
    set leaf [net_driver [$iterm getNet]]
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]] &&
        ![regexp {^(clock_|sram_)} [$leaf getName]]} {
      dict set leaf_buffers [$leaf getName] $leaf
    }
  }
  set leaf_buffers [dict values $leaf_buffers]
  set best ""
  set best_tail 0.0
  foreach leaf_master {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R} {
    foreach leaf $leaf_buffers {
      $leaf swapMaster [$db findMaster $leaf_master]
    }
    foreach gate_master {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL} {
      foreach gate [dict keys $gate_flops] {
        $gate swapMaster [$db findMaster $gate_master]
      }
      estimate_parasitics -placement
      set ungated_mean [region_mean_arrival $ungated_pins]
      set difference [expr {[region_mean_arrival $gated_pins] - $ungated_mean}]
      set tail [region_late_tail $region_flops]
      puts [format "cts: leaves %s, gates %s: ungated mean %.1f ps, gated %+.1f ps, late tail %.1f ps" \
        $leaf_master $gate_master $ungated_mean $difference $tail]
      if {$best eq "" || $tail < $best_tail} {
        set best [list $leaf_master $gate_master]
        set best_tail $tail
      }
    }
  }
  lassign $best leaf_master gate_master
  foreach leaf $leaf_buffers {
    $leaf swapMaster [$db findMaster $leaf_master]
  }
  foreach gate [dict keys $gate_flops] {
    $gate swapMaster [$db findMaster $gate_master]
  }
  estimate_parasitics -placement
  puts [format "cts: %d ungated leaf buffers are %s, %d clock gates %s, late tail %.1f ps" \
    [llength $leaf_buffers] $leaf_master [dict size $gate_flops] $gate_master $best_tail]
}

# Match every region's mean arrival to the latest one
# Regions differ in size and in their distance from the column buffers, so
# the early ones get delay buffers ahead of their taps, one a round. Each is
# the slowest master whose delay, measured ahead of the earliest tap, fits
# in what the region still lacks, so no region passes the latest one.
proc insert_tap_delay {region name master_name} {
  set block [ord::get_db_block]
  set tap [$block findInst clock_tap_$region]
  set tap_input [$tap findITerm A]
  set feed_net [$tap_input getNet]
  lassign [$tap getLocation] x y
  set delay_net [add_clock_buffer $name $master_name $x $y $feed_net]
  $tap_input disconnect
  $tap_input connect $delay_net
  return [$block findInst $name]
}

proc region_means {region_sinks} {
  set means [dict create]
  dict for {region sinks} $region_sinks {
    dict set means $region [region_mean_arrival $sinks]
  }
  return $means
}

set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set tolerance 3.0
set means [region_means $region_flops]
dict for {region mean} $means {
  puts [format "cts: region %s mean clock arrival %.1f ps before matching" $region $mean]
}

# Measure each master's added delay on the earliest region
set earliest [lindex [lsort -stride 2 -index 1 -real $means] 0]
set earliest_mean [dict get $means $earliest]
set probe [insert_tap_delay $earliest clock_delay_probe [lindex $delay_masters 0]]
estimate_parasitics -placement
set master_delays {}
foreach master_name $delay_masters {
  $probe swapMaster [$db findMaster $master_name]
  set added [expr {[region_mean_arrival [dict get $region_flops $earliest]] - $earliest_mean}]
  lappend master_delays $master_name $added
  puts [format "cts: %s adds %.1f ps ahead of a tap" $master_name $added]
}
set tap_input [[$block findInst clock_tap_$earliest] findITerm A]
set feed_net [[$probe findITerm A] getNet]
set probe_net [[$probe findITerm Y] getNet]
$tap_input disconnect
odb::dbInst_destroy $probe
odb::dbNet_destroy $probe_net
$tap_input connect $feed_net
estimate_parasitics -placement

# Pick the slowest delay master that fits in a deficit
# A buffer added ahead of a late region came out about half again slower
# than on the probe, so a master is taken only for up to 70% of what is
# missing, and the rounds close the rest from below.
proc delay_master {master_delays deficit} {
  set best ""
  set best_added 0.0
  foreach {master_name added} $master_delays {
    if {$added <= 0.7 * $deficit && $added > $best_added} {
      set best $master_name
      set best_added $added
    }
  }
  return $best
}

set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 0} {$round < 8} {incr round} {
  set inserted 0
  dict for {region mean} $means {
    set deficit [expr {$target - $mean}]
    if {$deficit <= $tolerance} {
      continue
    }
    set best [delay_master $master_delays $deficit]
    if {$best eq ""} {
      continue
    }
    insert_tap_delay $region clock_delay_${region}_$round $best
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
  set means [region_means $region_flops]
  puts [format "cts: matching round %d added %d delay buffers, means %.1f to %.1f ps against %.1f ps" \
    $round $inserted [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
}
dict for {region mean} $means {
  puts [format "cts: region %s mean clock arrival %.1f ps" $region $mean]
}


# Give each SRAM its own drive buffer and delay it to about 40 ps ahead of
# the flip-flop mean
# The SRAMs need 50 ps of hold on every input, and the read path gains the
# same time. Each SRAM hangs on its channel's feed buffer through a BUFx16f
# at its clock pin, and delay buffers ahead of that BUFx16f, chosen from
# the masters measured above, take its arrival to the target. They load
# only the feed net, so no register moves.
set weighted 0.0
set sink_count 0
dict for {region sinks} $region_flops {
  set weighted [expr {$weighted + [dict get $means $region] * [llength $sinks]}]
  incr sink_count [llength $sinks]
}
set flop_mean [expr {$weighted / $sink_count}]
set sram_target [expr {$flop_mean - 40.0}]
puts [format "cts: flip-flop mean clock arrival %.1f ps, SRAM target %.1f ps" $flop_mean $sram_target]

set sram_index 0
set sram_buffers {}
dict for {column iterms} $sram_columns {
  foreach iterm $iterms {
    set pin_box [$iterm getBBox]
    set sram_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] sram_clock_buffer_$sram_index]
    set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm A] connect [dict get $sram_feeds $column]
    [$sram_buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    $sram_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $sram_buffer setPlacementStatus PLACED
    lappend sram_buffers $sram_buffer
    incr sram_index
  }
}
set sram_pins [lmap iterm [concat {*}[dict values $sram_columns]] {
  get_pins [[$iterm getInst] getName]/clk
}]

# Put delay buffers ahead of each SRAM's drive buffer, one a round
proc insert_delay_before {inst name master_name} {
  set input [$inst findITerm A]
  set feed_net [$input getNet]
  lassign [$inst getLocation] x y
  set delay_net [add_clock_buffer $name $master_name $x $y $feed_net]
  $input disconnect
  $input connect $delay_net
}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::find_timing_cmd 0
  set inserted 0
  foreach pin $sram_pins sram_buffer $sram_buffers {
    set deficit [expr {$sram_target - [clock_rise_arrival $pin]}]
    if {$deficit <= $tolerance} {
      continue
    }
    set best [delay_master $master_delays $deficit]
    if {$best eq ""} {
      continue
    }
    insert_delay_before $sram_buffer clock_delay_[$sram_buffer getName]_$round $best
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
estimate_parasitics -placement
sta::find_timing_cmd 0

# Report the SRAM clock pins against the matched flip-flop mean
foreach pin $sram_pins {
  set arrival [clock_rise_arrival $pin]
  if {$arrival eq ""} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  puts [format "cts: %s clock at %.1f ps, %.1f ps ahead of the flip-flop mean" \
    [get_full_name $pin] $arrival [expr {$flop_mean - $arrival}]]
}

# Legalize the clock buffers and gates
detailed_placement
check_placement -verbose
global_connect

# Time with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/mode_a.sdc
estimate_parasitics -placement
report_stage cts mode_a

write_db $build_dir/cts.odb
