# Core clock skew and insertion delay

source scripts/check_session.tcl
set check_name clock_tree
set skew_limit 80.0
set insertion_limit 350.0
set check_limits [list clock_skew $skew_limit clock_insertion $insertion_limit]

# Measure one mode in this session
if {[info exists ::env(CHECK_MODE)]} {
  set check_mode $::env(CHECK_MODE)
  open_mode $check_name $::env(CHECK_DB) $check_mode slow $::env(CHECK_PARASITICS)
  set network [core_clock_network]
  set buffers [llength [dict get $network buffer]]
  if {[llength [dict get $network other]]} {
    foreach pin [lrange [dict get $network other] 0 9] {
      puts "$check_name: unexpected load [get_full_name $pin] on the core clock"
    }
    check_fail $check_name "[llength [dict get $network other]] loads of the core clock are neither sinks nor tree cells"
  }
  if {$buffers == 0} {
    check_fail $check_name "$check_mode: no buffer below the clock mux output, the clock tree is not built"
  }

  # Take the late rising arrival of every sink
  sta::worst_slack_cmd max
  set arrivals {}
  foreach kind {flop gate sram} {
    set sum 0.0
    foreach pin [dict get $network $kind] {
      set time [rise_arrival $pin clk_core max]
      lappend arrivals [list $time $kind [get_full_name $pin]]
      set sum [expr {$sum + $time}]
    }
    set count($kind) [llength [dict get $network $kind]]
    if {$count($kind) == 0 && $kind ne "gate"} {
      check_fail $check_name "$check_mode: no $kind sinks found below the clock mux output"
    }
    set mean($kind) [expr {$count($kind) ? $sum / $count($kind) : 0.0}]
  }
  set arrivals [lsort -real -index 0 $arrivals]

  # Show each kind's own span, since one kind can set the skew alone
  foreach kind {flop gate sram} {
    if {$count($kind) == 0} {
      puts "$check_name: $check_mode no $kind sinks"
      continue
    }
    set times {}
    foreach row $arrivals {
      if {[lindex $row 1] eq $kind} {
        lappend times [lindex $row 0]
      }
    }
    puts [format "%s: %s %s arrivals %.1f to %.1f ps, span %.1f ps" $check_name $check_mode $kind \
      [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  # Take skew and insertion at the flip-flop and SRAM clock pins
  # A clock gate is a stage of the tree, in place of a leaf buffer, so its
  # clock pin is no sink of its own.
  set sink_arrivals [lmap row $arrivals {
    if {[lindex $row 1] eq "gate"} continue
    set row
  }]
  lassign [lindex $sink_arrivals 0] earliest earliest_kind earliest_pin
  lassign [lindex $sink_arrivals end] latest latest_kind latest_pin
  set skew [expr {$latest - $earliest}]
  if {$skew == 0.0} {
    check_fail $check_name "$check_mode: every sink has the same arrival, so the clocks are ideal and the tree is not timed"
  }

  puts [format "%s: %s sinks %d flip-flops, %d clock gates, %d SRAM clock pins, %d tree buffers" \
    $check_name $check_mode $count(flop) $count(gate) $count(sram) $buffers]
  puts [format "%s: %s earliest %.1f ps at %s (%s)" $check_name $check_mode $earliest $earliest_pin $earliest_kind]
  puts [format "%s: %s latest %.1f ps at %s (%s)" $check_name $check_mode $latest $latest_pin $latest_kind]

  # Split the mean insertion into mux, trunk, region tree and leaf wire
  set mux_arrival [rise_arrival [get_pins u_clock_reset.u_scan_mux.u_join/Y] clk_core max]
  set tap_pins [get_pins -quiet clock_tap_*/A]
  if {[llength $tap_pins]} {
    set sum 0.0
    foreach pin $tap_pins {
      set sum [expr {$sum + [rise_arrival $pin clk_core max]}]
    }
    set tap_mean [expr {$sum / [llength $tap_pins]}]
    set sum 0.0
    set sampled 0
    set flops [dict get $network flop]
    for {set index 0} {$index < [llength $flops]} {incr index 10} {
      set net [get_nets -of_objects [lindex $flops $index]]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set sum [expr {$sum + [rise_arrival $driver clk_core max]}]
      incr sampled
    }
    set leaf_mean [expr {$sum / $sampled}]
    puts [format "%s: %s insertion split: muxes %.1f, trunk %.1f, region tree %.1f, leaf wires %.1f ps (%d taps)" \
      $check_name $check_mode $mux_arrival [expr {$tap_mean - $mux_arrival}] [expr {$leaf_mean - $tap_mean}] \
      [expr {$mean(flop) - $leaf_mean}] [llength $tap_pins]]
  } else {
    puts [format "%s: %s insertion split: muxes %.1f ps, no region taps found" $check_name $check_mode $mux_arrival]
  }
  set gate_offset [expr {$count(gate) ? $mean(gate) - $mean(flop) : 0.0}]
  puts [format "RESULT %s skew %.1f insertion %.1f flop_mean %.1f gate_offset %.1f sram_offset %.1f" \
    $check_mode $skew $latest $mean(flop) $gate_offset [expr {$mean(sram) - $mean(flop)}]]
  exit 0
}

# Run each mode at the slow corner and compare with the limits
set database [require_env $check_name CHECK_DB]
if {![file exists $database]} {
  check_fail $check_name "database $database is missing"
}
set parasitics [prepare_parasitics $check_name $database]
if {$parasitics in {placement none}} {
  check_fail $check_name "no clock tree below the clock mux output in $database, so skew and insertion delay are not measured"
}
set worst_skew 0.0
set worst_insertion 0.0
foreach mode {mode_a mode_b} {
  puts "$check_name: timing $mode at the slow corner"
  set log [file join $check_work "${check_name}_$mode.log"]
  set lines [run_session $check_name [info script] \
    [list CHECK_MODE $mode CHECK_DB $database CHECK_PARASITICS $parasitics] $log]
  set found 0
  foreach line $lines {
    if {[string match "$check_name:*" $line]} {
      puts $line
    }
    if {[regexp {^RESULT (\S+) skew (\S+) insertion (\S+) flop_mean (\S+) gate_offset (\S+) sram_offset (\S+)$} \
        $line -> seen_mode skew insertion flop_mean gate_offset sram_offset]} {
      set found 1
    }
  }
  if {!$found || $seen_mode ne $mode} {
    check_fail $check_name "$mode: no result line in $log"
  }
  puts [format "%s: %s skew %.1f ps, insertion %.1f ps, SRAM clock pins %+.1f ps from the flip-flop mean (%.1f ps), clock gates %+.1f ps" \
    $check_name $mode $skew $insertion $sram_offset $flop_mean $gate_offset]
  set worst_skew [expr {max($worst_skew, $skew)}]
  set worst_insertion [expr {max($worst_insertion, $insertion)}]
}

set failed 0
foreach {check figure limit} [list clock_skew $worst_skew $skew_limit clock_insertion $worst_insertion $insertion_limit] {
  set verdict [expr {$figure <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "CHECK %s %.1f %.1f %s" $check $figure $limit $verdict]
}
exit $failed
