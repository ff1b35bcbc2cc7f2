# Floorplan and scan check

source flow/libraries.tcl
source flow/settings.tcl
read_db $::env(CHECK_DB)

source flow/clock_trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_center {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Check utilization and aspect of the core
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
check {abs($utilization - $core_utilization) <= 0.03} \
  [format "utilization %.1f%% within 3 points of %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - $core_aspect) <= 0.05} \
  [format "core %.1f x %.1f um, aspect %.3f against %.2f, long side east-west" $core_width $core_height $aspect $core_aspect]

# Check SRAM orientation, row and slice order
set payloads {}
set controls {}
foreach inst $srams {
  if {![regexp {u_lane([0-9]+)} [$inst getName] -> lane]} {
    check 0 "SRAM [$inst getName] belongs to a lane"
    continue
  }
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { dict set payloads $lane $inst }
    fakeram7_256x32 { dict set controls $lane $inst }
  }
}
check {[dict size $payloads] == 4 && [dict size $controls] == 4} "four payload and four control SRAMs"
set middle_y [expr {[um [$core yMin]] + $core_height / 2}]
set previous_east -1.0
foreach lane [lsort -integer [dict keys $payloads]] {
  if {![dict exists $controls $lane]} {
    continue
  }
  set payload [dict get $payloads $lane]
  set control [dict get $controls $lane]
  set payload_box [$payload getBBox]
  set control_box [$control getBBox]
  check {[$payload getOrient] eq "MX" && [$control getOrient] eq "R180"} \
    "PHY $lane payload [$payload getOrient] and control [$control getOrient] are MX and R180"
  foreach inst [list $payload $control] {
    lassign [box_center [$inst getBBox]] x y
    check {abs($y - $middle_y) <= 1.0} [format "%s centred on the middle row (%.2f um off)" [$inst getName] [expr {$y - $middle_y}]]
    lassign [box_center [[$inst findITerm clk] getBBox]] clock_x clock_y
    check {$clock_y < $y} "[$inst getName] has its clock pin in its lower half"
  }
  lassign [box_center [[$payload findITerm addr_in[0]] getBBox]] pin_x pin_y
  check {abs($pin_x - [um [$payload_box xMin]]) < 0.5} "PHY $lane payload pins face west"
  lassign [box_center [[$control findITerm addr_in[0]] getBBox]] pin_x pin_y
  check {abs($pin_x - [um [$control_box xMax]]) < 0.5} "PHY $lane control pins face east"
  set channel [um [expr {[$payload_box xMin] - [$control_box xMax]}]]
  check {abs($channel - $pin_channel) <= 1.0} [format "PHY %d pin channel %.2f um" $lane $channel]
  check {[um [$control_box xMin]] > $previous_east} "PHY $lane slice lies east of the slice before it"
  set previous_east [um [$payload_box xMax]]
}

# Check the halos around the SRAMs
# Legalize in memory first. Global placement leaves cells across the halo
# edges, and only legal rows show whether the halos were kept.
detailed_placement
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep_out [[$sram getBBox] xMin]
    set sram_box [$sram getBBox]
    set halo [expr {round($sram_halo * $dbu)}]
    if {[$box xMax] > [$sram_box xMin] - $halo && [$box xMin] < [$sram_box xMax] + $halo &&
        [$box yMax] > [$sram_box yMin] - $halo && [$box yMin] < [$sram_box yMax] + $halo} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell inside the [format %.2f $sram_halo] um SRAM halos ($intruders found)"

# Check every port's edge and the order along each edge
source flow/pin_order.tcl
set die [$block getDieArea]
proc edge_of {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
  }
  return none
}
foreach {edge ports} [list west $west_ports east $east_ports north $north_ports south $south_ports] {
  set wrong {}
  set positions {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend wrong $name
      continue
    }
    if {[edge_of $bterm] ne $edge} {
      lappend wrong $name
    }
    lassign [box_center [$bterm getBBox]] x y
    lappend positions [expr {$edge eq "west" || $edge eq "east" ? -$y : $x}]
  }
  check {[llength $wrong] == 0} "[llength $ports] ports on the $edge edge ([llength $wrong] elsewhere[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}])"
  check {$positions eq [lsort -real $positions]} "$edge edge ports in order"
}
set die_width [um [$die dx]]
foreach name $south_clock_ports {
  lassign [box_center [[$block findBTerm $name] getBBox]] x y
  check {abs($x - $die_width / 2) <= 0.1 * $die_width} [format "%s at %.1f um, in the middle of the south edge" $name $x]
}

# Check the scan chains
set chain_count [expr {$core_chain_count + [llength $chain_ports] / 2}]
set expected_clock {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  dict set expected_clock $chain clk_core
}
foreach {clock chain} $chain_ports {
  dict set expected_clock $chain $clock
}
# Find the scan input and scan output reached from a net through buffers
# and the scan output gate
proc chain_loads {net} {
  set scan_inputs {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend scan_inputs $inst
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $scan_inputs $ports]
}

set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set domains {}
  set reached_out 0
  while {$net ne "NULL" && [llength $members] < 100000} {
    lassign [chain_loads $net] scan_inputs ports
    if {[llength $scan_inputs] != 1} {
      if {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0 && [llength $scan_inputs] == 0} {
        set reached_out 1
      }
      break
    }
    set next [lindex $scan_inputs 0]
    if {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0} {
      break
    }
    lappend members $next
    dict set domains [clock_source $next] 1
    dict incr on_chain [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  set expected [dict get $expected_clock $chain]
  set found [dict keys $domains]
  if {$found eq "clk_pll_a" || $found eq "clk_pll_b" || $found eq "clk_scan"} {
    set found clk_core
  }
  check {[llength $members] > 0 && $reached_out} "chain $chain runs from scan_in to scan_out through [llength $members] flip-flops"
  check {$found eq $expected} "chain $chain stays in $expected ([join [dict keys $domains] {, }])"
  if {[llength $members]} {
    check {[first_stage_partner [[lindex $members end] getName]] eq ""} "chain $chain does not end on a synchronizer first stage"
  }
}
set scan_flops 0
set missing 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  }
  if {[regexp {^DFFH} $name]} {
    incr missing
  }
}
check {$missing == 0} "every functional flip-flop is a scan flip-flop on one chain ($scan_flops on chains, $missing off)"

# Check the routing layers
check {$max_routing_layer eq "M7" && $min_routing_layer in {M1 M2}} "routing settings $min_routing_layer to $max_routing_layer"
set top_level [[[ord::get_db] getTech] findLayer M7]
set high 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
        incr high
      }
    }
  }
}
check {$high == 0} "no pin or supply shape above M7 ($high found)"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
