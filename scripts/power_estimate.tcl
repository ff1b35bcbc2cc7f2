# Power estimate before the clock tree

set check_limits {power_activity 1.0 power_clock_activity 1.0 power_gate_activity 2.0}
set ::env(CHECK_WORK) [file join $::env(POWER_OUT) work]
source [file join [file dirname [info script]] check_session.tcl]
set stage [require_env power_estimate POWER_STAGE]
set activity_file [require_env power_estimate POWER_ACTIVITY]
set summary_file [file join $::env(POWER_OUT) power_$stage.txt]

proc estimate_fail {message} {
  puts "power_estimate: $message"
  foreach {check limit} $::check_limits {
    puts "CHECK $check n/a $limit FAIL"
  }
  exit 1
}

# Read the TT views of every threshold voltage and the stage's netlist
read_corner_libraries typical
if {$stage eq "synth"} {
  set netlist [require_env power_estimate POWER_NETLIST]
  if {![file exists $netlist]} {
    estimate_fail "netlist $netlist is missing"
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach sram {fakeram7_256x256 fakeram7_256x32} {
    read_lef $platform_dir/lef/$sram.lef
  }
  puts "power_estimate: reading $netlist"
  read_verilog $netlist
  link_design flexe_deskew
} elseif {$stage eq "place"} {
  set database [require_env power_estimate POWER_DB]
  if {![file exists $database]} {
    estimate_fail "database $database is missing"
  }
  puts "power_estimate: reading $database"
  read_db $database
} else {
  estimate_fail "POWER_STAGE is $stage, not synth or place"
}

# Time mode_a with ideal clocks, since no tree is built at these stages
read_sdc constraints/mode_a.sdc
if {$stage eq "place"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "power_estimate: wires from estimate_parasitics -placement"
} else {
  puts "power_estimate: no wires, pin loads only"
}

# Give every clock net the specification's clock-pin slew at TT
# The timer caps each pin at one transition per slew time. Without a tree,
# clk_core is one net from the mux to every clock pin, and its computed slew
# of tens of nanoseconds would cap 2.25e9 transitions per second near 3.6e7.
set clock_pin_slew 60.0
set_clock_transition $clock_pin_slew [all_clocks]
set clock_nets {}
foreach db_net [sta::find_all_clk_nets] {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} [$db_net getName]]]
  if {[llength $net] == 1} {
    dict set clock_nets [get_full_name $net] $net
    set_assigned_transition $clock_pin_slew [get_pins -quiet -of_objects $net]
  }
}
puts "power_estimate: [dict size $clock_nets] clock nets at the ideal slew of $clock_pin_slew ps"

# Index the nets by name without escapes, as the activity names them
set nets_by_name {}
foreach net [get_nets *] {
  dict set nets_by_name [string map {\\ {}} [get_full_name $net]] $net
}

# Apply each net's toggle rate and duty to every pin on the net
# A cell pin's entry stands for the whole net on that pin.
if {![file exists $activity_file]} {
  estimate_fail "activity file $activity_file is missing"
}
set unit_seconds [sta::time_ui_sta 1.0]
set channel [open $activity_file]
set entries 0
set entries_missing 0
set simulated {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line " "]
  if {[lindex $fields 0] eq "net" && [llength $fields] == 4} {
    lassign $fields kind name per_second duty
    set net [expr {[dict exists $nets_by_name $name] ? [dict get $nets_by_name $name] : ""}]
  } elseif {[lindex $fields 0] eq "pin" && [llength $fields] == 5} {
    lassign $fields kind instance pin_name per_second duty
    set pin [sta::find_pin $instance/$pin_name]
    set net [expr {$pin ne "NULL" ? [get_nets -quiet -of_objects $pin] : ""}]
  } else {
    continue
  }
  incr entries
  if {[llength $net] != 1} {
    incr entries_missing
    continue
  }
  set net_name [get_full_name $net]
  if {[dict exists $simulated $net_name]} {
    continue
  }
  dict set simulated $net_name [list $per_second $duty]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density [expr {$per_second * $unit_seconds}] -duty $duty
  }
}
close $channel
puts "power_estimate: $entries nets and cell pins in the activity, $entries_missing of them not in the netlist,\
  [dict size $simulated] nets annotated"

# Find the clock gates
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]

# Carry the simulated activity across buffers
# Placement buffers high-fanout nets, so a net that the simulation saw may
# now sit behind a buffer, and an enable that fed one gate may feed its
# clones through a buffer tree. A buffer's input and output toggle alike.
set buffers {}
foreach cell [get_cells -quiet -filter "ref_name =~ BUF*" *] {
  set input [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/A]]
  set output [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/Y]]
  if {[llength $input] == 1 && [llength $output] == 1} {
    lappend buffers [get_full_name $input] $input [get_full_name $output] $output
  }
}
set carried 0
set changed 1
while {$changed} {
  set changed 0
  foreach {input_name input output_name output} $buffers {
    if {[dict exists $simulated $input_name] && ![dict exists $simulated $output_name]} {
      set from $input_name
      set to $output
    } elseif {[dict exists $simulated $output_name] && ![dict exists $simulated $input_name]} {
      set from $output_name
      set to $input
    } else {
      continue
    }
    lassign [dict get $simulated $from] per_second duty
    dict set simulated [get_full_name $to] [list $per_second $duty]
    set_power_activity -pins [get_pins -quiet -of_objects $to] -density [expr {$per_second * $unit_seconds}] \
      -duty $duty
    incr carried
    set changed 1
  }
}
puts "power_estimate: activity carried across buffers to $carried more nets"

# Check the clock mux output against the clock's own rate
# The simulated rate must be 2 / period of clk_core, so a wrong window or
# timescale in the activity shows here.
set core_period_seconds [expr {[get_property [get_clocks clk_core] period] * $unit_seconds}]
set core_rate [expr {2.0 / $core_period_seconds}]
set mux_output [get_pins u_clock_reset.u_scan_mux.u_join/Y]
set mux_net [get_full_name [get_nets -of_objects $mux_output]]
set mux_timer [lindex [get_property $mux_output activity] 0]
set mux_simulated [expr {[dict exists $simulated $mux_net] ? [lindex [dict get $simulated $mux_net] 0] : 0.0}]
puts [format "power_estimate: clk_core at the mux output (%s): clock %.4g, simulated %.4g, timer %.4g per second" \
  $mux_net $core_rate $mux_simulated $mux_timer]
set clock_error [expr {100.0 * abs($mux_simulated - $core_rate) / $core_rate}]
set worst_pin "the mux output's simulated rate against clk_core's period"

# Check every pin of every clock net against its net's simulated rate
set clock_pins 0
set unsimulated_clock_nets {}
foreach {net_name net} $clock_nets {
  if {![dict exists $simulated $net_name]} {
    lappend unsimulated_clock_nets $net_name
    set clock_error 100.0
    set worst_pin "$net_name has no simulated activity"
    continue
  }
  set per_second [lindex [dict get $simulated $net_name] 0]
  foreach pin [get_pins -quiet -of_objects $net] {
    set timer [lindex [get_property $pin activity] 0]
    set error [expr {$per_second > 0 ? 100.0 * abs($timer - $per_second) / $per_second : ($timer > 0 ? 100.0 : 0.0)}]
    if {$error > $clock_error} {
      set clock_error $error
      set worst_pin [format "%s at %.4g against %.4g simulated" [get_full_name $pin] $timer $per_second]
    }
    incr clock_pins
  }
}

# Report one SRAM clock pin and one register clock pin on clk_core
set sram [lindex [get_cells -quiet -filter "ref_name =~ fakeram7_*" *] 0]
if {$sram ne ""} {
  set pin [get_pins [get_full_name $sram]/clk]
  puts [format "power_estimate: SRAM clock pin %s: timer %.4g per second" [get_full_name $pin] \
    [lindex [get_property $pin activity] 0]]
}
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $mux_output]] {
  if {[get_property $pin lib_pin_name] eq "CLK" && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    puts [format "power_estimate: register clock pin %s: timer %.4g per second" [get_full_name $pin] \
      [lindex [get_property $pin activity] 0]]
    break
  }
}
if {[llength $unsimulated_clock_nets]} {
  puts "power_estimate: [llength $unsimulated_clock_nets] clock nets not in the activity:\
    [lrange $unsimulated_clock_nets 0 4]"
}
puts [format "power_estimate: %d pins on %d clock nets, worst %.3f%% off the simulated rate%s" $clock_pins \
  [dict size $clock_nets] $clock_error " ($worst_pin)"]

# Check each gate's output against its enable
# A gate passes a clock pulse in each cycle that its enable is high, so the
# output's rate is the input clock's rate times the enable's duty.
set gate_error 0.0
set gate_rates {}
set worst_gate ""
foreach gate $gates {
  set name [get_full_name $gate]
  set clock_rate [lindex [get_property [get_pins $name/CLK] activity] 0]
  set enable_duty [lindex [get_property [get_pins $name/ENA] activity] 1]
  set timer [lindex [get_property [get_pins $name/GCLK] activity] 0]
  if {$clock_rate <= 0} {
    set gate_error 100.0
    set worst_gate "$name: no clock at its input"
    continue
  }
  set error [expr {100.0 * abs($timer - $clock_rate * $enable_duty) / $clock_rate}]
  lappend gate_rates [expr {$timer / $clock_rate}]
  if {$error >= $gate_error} {
    set gate_error $error
    set worst_gate [format "%s: enable duty %.4f, output %.4f of its clock" $name $enable_duty \
      [expr {$timer / $clock_rate}]]
  }
}
if {[llength $gate_rates]} {
  set rates [lsort -real $gate_rates]
  puts [format "power_estimate: gated clocks at %.4f to %.4f of their clock's rate (median %.4f), worst %.3f%% of\
    the clock's rate off the enable's duty (%s)" [lindex $rates 0] [lindex $rates end] \
    [lindex $rates [expr {[llength $rates] / 2}]] $gate_error $worst_gate]
}

# Keep the timer's own groups
report_power > [file join $::env(POWER_OUT) report_power_$stage.txt]

# Sort the cells into clock network, registers, logic and SRAMs
# A cell belongs to the clock network when every output carries a clock,
# which takes in the clock mux, buffers, inverters and gates.
set groups {clock registers logic sram}
foreach group $groups {
  foreach part {internal switching leakage total} {
    set power($group,$part) 0.0
  }
}
set cells 0
set flops 0
set clock_cells 0
set physical 0
set register_outputs 0
set register_outputs_unsimulated 0
set pins_counted 0
set pins_unannotated 0
set pins_propagated 0
set unannotated_nets {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set libcell [get_lib_cells -quiet */$master]
  if {![llength $libcell]} {
    incr physical
    continue
  }
  if {[string match fakeram7_* $master]} {
    set group sram
  } else {
    incr cells
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clock_outputs 0
    foreach pin $outputs {
      if {[llength [get_property $pin clocks]]} {
        incr clock_outputs
      }
    }
    if {[string match ICG* $master]} {
      set group clock
    } elseif {[llength $outputs] && $clock_outputs == [llength $outputs]} {
      set group clock
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} {
      incr flops
      set group registers
    } else {
      set group logic
    }
    if {$group eq "clock"} {
      incr clock_cells
    }
  }
  if {$group eq "registers"} {
    foreach pin $outputs {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1} {
        incr register_outputs
        if {![dict exists $simulated [get_full_name $net]]} {
          incr register_outputs_unsimulated
        }
      }
    }
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  foreach part {internal switching leakage total} {
    set power($group,$part) [expr {$power($group,$part) + [set $part]}]
  }

  # Count the pins by where their activity comes from
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins_counted
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "propagated"} {
      incr pins_propagated
    } elseif {$origin ni {user clock constant}} {
      incr pins_unannotated
      dict set unannotated_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}
if {$cells == 0 || $pins_counted == 0 || $register_outputs == 0} {
  estimate_fail "no standard cells or flip-flops found"
}
set register_share [expr {100.0 * $register_outputs_unsimulated / $register_outputs}]
puts [format "power_estimate: %d of %d flip-flop outputs (%.2f%%) without simulated activity" \
  $register_outputs_unsimulated $register_outputs $register_share]

# Report the nets left unannotated
set unannotated_share [expr {100.0 * $pins_unannotated / $pins_counted}]
set unannotated_list [file join $::env(POWER_OUT) unannotated_$stage.txt]
set channel [open $unannotated_list w]
foreach name [lsort [dict keys $unannotated_nets]] {
  puts $channel $name
}
close $channel
set propagated_share [expr {100.0 * $pins_propagated / $pins_counted}]
puts [format "power_estimate: %d of %d cell pins (%.2f%%) propagated through logic from the simulated nets" \
  $pins_propagated $pins_counted $propagated_share]
puts [format "power_estimate: %d cell pins (%.2f%%) on %d nets not reached by the activity, listed in %s" \
  $pins_unannotated $unannotated_share [dict size $unannotated_nets] $unannotated_list]

# Count the gates' fanouts on their output nets
set fanouts {}
foreach gate $gates {
  set net [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $gate]/GCLK]]
  lappend fanouts [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
}
if {[llength $fanouts]} {
  set fanout_text [format "%d / %.1f / %d" [tcl::mathfunc::min {*}$fanouts] \
    [expr {[tcl::mathop::+ {*}$fanouts] / double([llength $fanouts])}] [tcl::mathfunc::max {*}$fanouts]]
} else {
  set fanout_text "none"
}

# Add the SRAM figures of the specification on top of their Liberty power
set sram_figures {fakeram7_256x256 5.0 fakeram7_256x32 1.5}
set sram_specified 0.0
foreach {master milliwatts} $sram_figures {
  set sram_specified [expr {$sram_specified + $milliwatts * [llength [get_cells -quiet -filter "ref_name == $master" *]]}]
}

# Print and keep the table
set cell_total [expr {$power(clock,total) + $power(registers,total) + $power(logic,total)}]
set sram_total [expr {1e3 * $power(sram,total) + $sram_specified}]
set total [expr {1e3 * $cell_total + $sram_total}]
set lines {}
lappend lines [format "stage %s" $stage]
lappend lines [format "cells %d" $cells]
lappend lines [format "flip_flops %d" $flops]
lappend lines [format "clock_gates %d" [llength $gates]]
lappend lines [format "clock_gate_fanout %s" [string map {" " ""} $fanout_text]]
lappend lines [format "clock_network_cells %d" $clock_cells]
foreach group {clock registers logic} {
  lappend lines [format "%s_mw %.2f" $group [expr {1e3 * $power($group,total)}]]
}
lappend lines [format "sram_mw %.2f" $sram_total]
lappend lines [format "clock_switching_mw %.2f" [expr {1e3 * $power(clock,switching)}]]
lappend lines [format "standard_cells_mw %.2f" [expr {1e3 * $cell_total}]]
lappend lines [format "sram_liberty_mw %.2f" [expr {1e3 * $power(sram,total)}]]
lappend lines [format "sram_specified_mw %.2f" $sram_specified]
lappend lines [format "total_mw %.2f" $total]
lappend lines [format "clk_core_mux_output_per_second %.4g" $mux_timer]
lappend lines [format "clock_activity_error_pct %.3f" $clock_error]
lappend lines [format "gate_activity_error_pct %.3f" $gate_error]
lappend lines [format "unsimulated_register_outputs_pct %.2f" $register_share]
lappend lines [format "propagated_pins_pct %.2f" $propagated_share]
lappend lines [format "unannotated_pins_pct %.2f" $unannotated_share]
set channel [open $summary_file w]
puts $channel [join $lines "\n"]
close $channel

puts "power_estimate: $stage at TT on the workload's activity, ideal clocks"
puts [format "  %-36s %10s %10s %10s %10s" group internal switching leakage "total (mW)"]
foreach {group label} {clock "clock network" registers "registers" logic "logic" sram "SRAMs, Liberty view"} {
  puts [format "  %-36s %10.2f %10.2f %10.4f %10.2f" $label [expr {1e3 * $power($group,internal)}] \
    [expr {1e3 * $power($group,switching)}] [expr {1e3 * $power($group,leakage)}] [expr {1e3 * $power($group,total)}]]
}
puts [format "  %-36s %43.2f" "SRAMs, specification's figures" $sram_specified]
puts [format "  %-36s %43.2f" "total" $total]
puts "power_estimate: $cells cells, $flops flip-flops, $clock_cells clock network cells, [llength $gates] clock gates\
  (fanout min / mean / max $fanout_text), $physical physical cells left out"
puts "power_estimate: summary in $summary_file"

# Judge the annotation, the clock nets and the gates
set failed 0
foreach {check value} [list power_activity $register_share power_clock_activity $clock_error \
  power_gate_activity $gate_error] {
  set limit [dict get $check_limits $check]
  set verdict [expr {$value > $limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "CHECK %s %.3f %s %s" $check $value $limit $verdict]
}
if {$failed} {
  exit 1
}
