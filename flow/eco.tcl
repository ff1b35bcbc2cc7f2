# Timing ECO on the routed layout

source flow/corners.tcl
source flow/settings.tcl
source flow/stage_report.tcl
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "mode_a"}]
read_db $build_dir/detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source flow/wire_parasitics.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Take the swaps of the modes before this one
set swapped_masters [dict create]
if {$mode ne "mode_a"} {
  set channel [open $build_dir/eco_swaps.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
    dict set swapped_masters $name $master_name
  }
  close $channel
  puts "eco: $mode starts from [dict size $swapped_masters] swaps"
}

# Extract the routed wires once and time both corners on them
if {$mode eq "mode_a"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_routed.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
report_stage eco_routed $mode

# Judge setup against the mode A period
# Mode A has the shortest core period, so the other modes' setup slack, less
# the difference in period, stands for a path's slack in mode A. Port paths,
# whose budgets grow with the period, come out lower than in mode A, which
# errs on the safe side.
set mode_a_period 888.8
set period_offset [expr {[get_property [get_clocks clk_core] period] - $mode_a_period}]

# List the endpoints under zero slack as pins
# The path ends that the timer returns are freed by the next timing update,
# which a swap or a property query starts, so only the pins are kept.
proc failing_endpoints {min_max} {
  set names {}
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0] {
    lappend names [get_full_name [[$end vertex] pin]]
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mend hold misses by a slower threshold voltage on the driving cell
# Cells of one size have the same footprint and pins at every threshold
# voltage, so the swap needs no routing. Only a driver with 50 ps of setup
# slack or more is slowed, one step (SLVT to LVT, LVT to RVT) a round.
proc slower_master {name} {
  if {[regsub {_75t_SL$} $name _75t_L slower]} {
    return $slower
  }
  if {[regsub {_75t_L$} $name _75t_R slower]} {
    return $slower
  }
  return ""
}
set swapped_total 0
for {set round 0} {$round < 6} {incr round} {
  set endpoints [failing_endpoints min]
  if {![llength $endpoints]} {
    break
  }
  set swapped {}
  foreach endpoint $endpoints {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst_name [get_full_name $cell]
    if {[dict exists $swapped $inst_name] || [get_property $driver slack_max] - $period_offset < 50.0} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set slower [slower_master [[$inst getMaster] getName]]
    if {$slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $slower]
    dict set swapped $inst_name $slower
    dict set swapped_masters [$inst getName] $slower
  }
  puts "eco: $mode hold round $round, [llength $endpoints] endpoints under 0, [dict size $swapped] drivers slowed"
  incr swapped_total [dict size $swapped]
  if {![dict size $swapped]} {
    break
  }
}
puts "eco: $swapped_total threshold voltage swaps for hold"

# Mend setup misses by a faster threshold voltage along the path
# From each failing endpoint the path is followed back through the input
# with the least setup slack, and every cell on it with 20 ps of hold slack
# or more is made one step faster (RVT to LVT, LVT to SLVT), up to and
# including the launching register. Only mode A, whose period is the
# shortest, mends setup.
proc faster_master {name} {
  if {[regsub {_75t_R$} $name _75t_L faster]} {
    return $faster
  }
  if {[regsub {_75t_L$} $name _75t_SL faster]} {
    return $faster
  }
  return ""
}
set swapped_total 0
for {set round 0} {$round < ($mode eq "mode_a" ? 4 : 0)} {incr round} {
  set endpoints [failing_endpoints max]
  if {![llength $endpoints]} {
    break
  }
  set swapped {}
  foreach pin $endpoints {
    for {set level 0} {$level < 24} {incr level} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      set faster [faster_master [[$inst getMaster] getName]]
      if {$faster ne "" && ![dict exists $swapped [$inst getName]] && [get_property $driver slack_min] >= 20.0} {
        $inst swapMaster [[ord::get_db] findMaster $faster]
        dict set swapped [$inst getName] $faster
        dict set swapped_masters [$inst getName] $faster
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        break
      }
      set worst ""
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set slack [get_property $input slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst_slack)} {
          set worst $input
          set worst_slack $slack
        }
      }
      if {$worst eq ""} {
        break
      }
      set pin $worst
    }
  }
  puts "eco: setup round $round, [llength $endpoints] endpoints under 0, [dict size $swapped] cells made faster"
  incr swapped_total [dict size $swapped]
  if {![dict size $swapped]} {
    break
  }
}
puts "eco: $swapped_total threshold voltage swaps for setup"

# Mend slew misses by a faster threshold voltage on the driving cell
# A pin over its slew limit on the extracted wires sits on a net whose driver
# is too weak for the load. The same cell at a faster threshold voltage
# drives harder with the same footprint and pins, so the swap needs no
# routing. Only a driver with 20 ps of hold slack or more is made faster,
# one step a round. The limits are Liberty's, so every mode mends them.
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
set swapped_total 0
for {set round 0} {$round < 3} {incr round} {
  set pins [slew_violator_pins]
  if {![llength $pins]} {
    break
  }
  set swapped {}
  foreach pin $pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $swapped [$inst getName]]} {
      continue
    }
    set faster [faster_master [[$inst getMaster] getName]]
    if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL" || [get_property $driver slack_min] < 20.0} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
    dict set swapped [$inst getName] $faster
    dict set swapped_masters [$inst getName] $faster
  }
  puts "eco: $mode slew round $round, [llength $pins] pins over the limit, [dict size $swapped] drivers made faster"
  incr swapped_total [dict size $swapped]
  if {![dict size $swapped]} {
    break
  }
}
puts "eco: $swapped_total threshold voltage swaps for slew"

# Time the whole design again before the figures
# After swaps made between slew reports, the timer's incremental worst slack
# read -497.6 ps in shift on a layout whose paths all met (report_checks and
# a fresh session gave +58.7 ps), so the figures below follow a full update.
sta::find_timing -full_update

# Report what is left and write the swaps for the finishing stage
# Extraction reorders the routed wires in the database, and a DEF written
# from such a database streamed a GDS without some M2 ends, with thousands
# of V1 enclosure markers. So this stage keeps no database and writes its
# swaps, which the finishing stage applies to the routed database.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: setup %.1f ps, hold %.1f ps after the swaps" $setup_slack $hold_slack]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage eco $mode

set channel [open $build_dir/eco_swaps.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $swapped_masters [$inst getName]]} {
    puts $channel [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $channel
puts "eco: $mode leaves [dict size $swapped_masters] swaps in $build_dir/eco_swaps.txt"
