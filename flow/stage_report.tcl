# Stage reports

# Collect the clock pins below the core clock mux, through buffers and gates
proc core_clock_sinks {{through_gates 1}} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_reset.u_scan_mux.u_join]
  set pending [list [[$mux findITerm Y] getNet]]
  set sinks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master_name] && $pin_name eq "CLK"} {
        lappend sinks $iterm
        if {$through_gates} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {$pin_name in {CLK clk}} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Read the launch clock latency of each SRAM at the slow corner
proc report_sram_clock {stage} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    sta::redirect_string_begin
    report_checks -path_delay max -scenes slow -from [get_pins [$inst getName]/clk] -digits 1
    set text [sta::redirect_string_end]
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text -> latency]} {
      lappend lines [format "%s clk_core SRAM %s clock latency %.1f ps" $stage [$inst getName] $latency]
    } else {
      lappend lines "$stage clk_core SRAM [$inst getName] clock latency not found"
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Write slack, skew and the worst paths of one stage
proc report_stage {stage mode {tree_built 1}} {
  global report_dir
  set report_file $report_dir/${stage}_${mode}.rpt
  set lines [list "$stage $mode, setup at SS, hold at SS and FF"]
  lappend lines [format "%s %s setup wns %.1f ps" $stage $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend lines [format "%s %s setup tns %.1f ps" $stage $mode [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "%s %s hold wns %.1f ps" $stage $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  lappend lines [format "%s %s hold tns %.1f ps" $stage $mode [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  foreach line $lines {
    puts $line
  }
  if {$tree_built} {
    set lines [concat $lines [report_sram_clock $stage]]
  }
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
  if {$tree_built} {
    report_clock_latency -clocks clk_core -scenes slow -digits 1
    report_clock_latency -include_internal_latency -digits 1 >> $report_file
    report_clock_skew -digits 1 >> $report_file
  }
  foreach scene {slow fast} {
    puts "$stage $mode worst hold path at $scene"
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 >> $report_file
  }
  report_checks -path_delay max -scenes slow -format end -group_path_count 1
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  report_design_area
  puts "report: $stage $mode written to $report_file"
}

# Latest rising arrival of clk_core's rising edge at a clock pin, or an
# empty string where no clock path reaches it
proc clock_rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ \S+ [v^]max clk_core \^ \(clock} [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$found]
}
