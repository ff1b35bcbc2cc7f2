# Clock tree

source flow/corners.tcl
source flow/settings.tcl
source flow/stage_report.tcl
read_db $build_dir/place.odb
read_sdc constraints/mode_a.sdc
source flow/wire_parasitics.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set clock_buffer BUFx12f_ASAP7_75t_SL

# Take the SRAM clock pins off the core clock
# The tree builder puts macros on a tree of their own that comes out well
# ahead of the flip-flops, so the SRAMs are hung on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Swap the clock mux cells to SLVT
# The wrappers instantiate RVT NAND2 cells. The same cells in SLVT take
# about a third off the mux delay, and their rise and fall stay matched,
# since each edge passes two rising and two falling stages.
set mux_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match u_clock_reset.* [$inst getName]] && [string match NAND2*_ASAP7_75t_R $master_name]} {
    $inst swapMaster [$db findMaster [string map {_75t_R _75t_SL} $master_name]]
    incr mux_count
  }
}
puts "cts: $mux_count clock mux cells swapped to SLVT"

# Put a root buffer right beside the mux output
# The mux ends in a NAND2x1p5, which is too weak to drive the tree's first
# wires. The tree is then built from the buffer's output.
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
set root_buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] clock_root]
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm Y] connect $root_net
set mux_location [$mux getLocation]
$root_buffer setLocation [lindex $mux_location 0] [expr {[lindex $mux_location 1] + [[$mux getMaster] getHeight]}]
$root_buffer setPlacementStatus PLACED
puts "cts: root buffer clock_root drives [llength $root_loads] clock pins"

# Build the trees from the root buffer
# The root sits in the middle of the south edge, so the tree's first
# levels form the trunk to one tap in each quadrant.
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -apply_ndr none -repair_clock_nets

# Take a buffer out and join its loads to its input net
proc remove_clock_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads [lmap load [$output_net getITerms] {
    if {[$load isOutputSignal]} continue
    set load
  }]
  foreach load $loads {
    $load disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  foreach load $loads {
    $load connect $input_net
  }
}

# Take the tree builder's buffers off the PLL ports
# Each PLL port drives only its half of the mux and the enable flip-flop
# beside it, and a buffer there adds insertion delay to the whole tree.
foreach port_name {clk_pll_a clk_pll_b} {
  set port_net [[$block findBTerm $port_name] getNet]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        remove_clock_buffer $inst
        incr removed
        set found 1
        break
      }
    }
  }
  puts "cts: $removed tree buffers taken off $port_name"
}

# Time the tree as built, before the SRAMs join it
set ::clock_tree_built 1
read_sdc constraints/mode_a.sdc
estimate_parasitics -placement

# Find the flip-flops' mean clock arrival from every tenth sink
report_worst_slack -max -digits 1
set sinks [core_clock_sinks]
set sum 0.0
set count 0
for {set index 0} {$index < [llength $sinks]} {incr index 10} {
  set iterm [lindex $sinks $index]
  set arrival [clock_rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  if {$arrival ne ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
if {$count == 0} {
  error "cts: no clock arrival found at the sampled sinks"
}
set flop_mean [expr {$sum / $count}]

# Give each SRAM its own clock buffer, fed from the tree node that puts it
# about 40 ps ahead of the flip-flop mean
# The SRAMs need 50 ps of hold on every input, and the read path gains the
# same time. The buffer's own delay is taken as 20 ps. Only tree buffers
# within 50 um of the SRAM's clock pin are candidates.
set sram_target [expr {$flop_mean - 40.0}]
set buffer_delay 20.0
set reach [expr {50 * $dbu}]
puts [format "cts: flip-flop mean clock arrival %.1f ps, SRAM target %.1f ps" $flop_mean $sram_target]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
set sram_index 0
foreach iterm $sram_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_error 0.0
  foreach buffer $tree_buffers {
    lassign [$buffer getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      continue
    }
    set arrival [clock_rise_arrival [get_pins [$buffer getName]/Y]]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival + $buffer_delay - $sram_target)}]
    if {$best eq "" || $error < $best_error} {
      set best $buffer
      set best_error $error
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "cts: no tree buffer within reach of [[$iterm getInst] getName]"
  }
  set feed_net [[$best findITerm Y] getNet]
  set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
  $sram_net setSigType CLOCK
  set sram_buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] sram_clock_buffer_$sram_index]
  [$sram_buffer findITerm A] connect $feed_net
  [$sram_buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $sram_buffer setLocation $pin_x $pin_y
  $sram_buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s (%.1f ps) through %s" \
    [[$iterm getInst] getName] [$feed_net getName] $best_arrival [$sram_buffer getName]]
  incr sram_index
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
