# Core clock insertion for the chip level

source scripts/check_session.tcl
set check_limits {}
set script_name clock_insertion
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flexe_deskew"}]
set database $build_dir/final.odb
set parasitics $build_dir/final.spef
set clock_ports {mode_a clk_pll_a mode_b clk_pll_b shift clk_scan}
set corners {slow fast}
# The load that constraints/environment.sdc puts on every output (fF)
set output_load 4.0

# Count hold paths under the margin that flat timing at the chip can take
# from paths inside a block in this kit
set flat_hold_margin 6.0

proc fail {message} {
  puts "$::script_name: $message"
  exit 1
}

# Earliest, latest and mean rising arrival over a set of clock pins
proc arrival_span {pins clock} {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [rise_arrival $pin $clock min]
    lappend late [rise_arrival $pin $clock max]
  }
  set sum 0.0
  foreach time $late {
    set sum [expr {$sum + $time}]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {$sum / [llength $late]}]]
}

# Measure one mode and corner in this session
if {[info exists ::env(INSERTION_MODE)]} {
  set mode $::env(INSERTION_MODE)
  set corner $::env(INSERTION_CORNER)
  read_corner_libraries $corner
  read_db $database
  set ::clock_tree_built 1

  # Read the constraints without the port drivers, as the views are written
  # The chip level drives the clock ports itself, so a driving cell would
  # add its delay to every arrival here and to none in the views.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc constraints/$mode.sdc
  rename set_driving_cell ""
  rename sdc_set_driving_cell set_driving_cell
  read_spef $parasitics
  sta::worst_slack_cmd max

  # Collect the sinks below the mux output and the port registers
  set network [core_clock_network]
  set flops [dict get $network flop]
  set srams [dict get $network sram]
  if {![llength $flops] || ![llength $srams]} {
    fail "$mode $corner: no clk_core tree below the clock mux output"
  }
  set west {}
  foreach pin [get_fanout -from [get_ports ing*] -endpoints_only -flat] {
    lappend west [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
  }
  set east [get_fanin -to [get_ports egr*] -startpoints_only -flat]
  puts "$script_name: $mode $corner [llength $flops] flip-flops, [llength $srams] SRAM clock pins,\
    [llength $west] west and [llength $east] east port registers"

  # Read the arrivals with the constraints' derates
  lassign [arrival_span [concat $flops $srams] clk_core] earliest latest
  lassign [arrival_span $flops clk_core] flop_early flop_late flop_mean
  lassign [arrival_span $srams clk_core] sram_early sram_late
  lassign [arrival_span $west clk_core] - - west_mean
  lassign [arrival_span $east clk_core] - - east_mean
  set reference [mean_clock_arrival clk_core]
  puts [format "RESULT %s %s derated %.1f %.1f flops %.1f %.1f %.1f srams %.1f %.1f ports %.1f %.1f %.1f" \
    $mode $corner $earliest $latest $flop_early $flop_late $flop_mean $sram_early $sram_late $west_mean $east_mean \
    $reference]

  # Read the other clocks at their own registers
  foreach clock {clk_tod clk_prx pclk} {
    lassign [arrival_span [all_registers -clock $clock -clock_pins] $clock] clock_early clock_late
    puts [format "RESULT %s %s clock_%s %.1f %.1f %.1f" $mode $corner $clock $clock_early $clock_late \
      [mean_clock_arrival $clock]]
  }

  # Read the forwarded clock at the driver of its port
  # The views give clk_ptx one arc from clk_tod, over the load on the pin;
  # this is the delay to the driver of its port, inside the block.
  set port_net [[[ord::get_db_block] findBTerm clk_ptx] getNet]
  set forward [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == output"]
  puts [format "RESULT %s %s forward %.1f %.1f" $mode $corner [rise_arrival $forward clk_tod min] \
    [rise_arrival $forward clk_tod max]]

  # Read the peer link's worst port slacks
  set peer {}
  foreach {ports direction} {{ptx_*} to {prx_*} from} {
    foreach delay {max min} {
      set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        fail "$mode $corner: no $delay path $direction $ports"
      }
      lappend peer [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  puts "RESULT $mode $corner peer [join $peer { }]"

  # Count hold endpoints closer to zero than flat timing may take away
  # Only paths between registers of the block count, since the chip's own
  # drivers and loads replace the port paths in flat timing.
  set inside 0
  set listed 0
  set worst_inside ""
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $flat_hold_margin]
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {[incr listed] <= 20} {
      puts [format "%s: %s %s hold %.2f ps from %s to %s" $script_name $mode $corner [get_property $end slack] \
        [get_full_name $start] [get_full_name $finish]]
    }
    if {[$start is_top_level_port] || [$finish is_top_level_port]} {
      continue
    }
    incr inside
    set slack [expr {[get_property $end slack]}]
    if {$worst_inside eq "" || $slack < $worst_inside} {
      set worst_inside $slack
    }
  }
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "RESULT %s %s hold %.2f %d %s %d" $mode $corner $worst_hold $inside \
    [expr {$worst_inside eq "" ? "-" : [format %.2f $worst_inside]}] [llength $ends]]

  # Read the arrivals again without derates, as the Liberty view holds them
  unset_timing_derate
  sta::worst_slack_cmd max
  lassign [arrival_span [concat $flops $srams] clk_core] earliest latest
  puts [format "RESULT %s %s nominal %.1f %.1f" $mode $corner $earliest $latest]
  exit 0
}

# Read the clock tree arcs of one clock pin from a Liberty view
# Returns a dict keyed by sense, type and edge, for example
# positive_unate,max_clock_tree_path,cell_rise.
proc view_arcs {file port} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    fail "$file has no pin $port"
  }
  set depth 0
  set end $start
  set opened 0
  for {set index $start} {$index < [string length $text]} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
      set opened 1
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$opened && $depth == 0} {
        set end $index
        break
      }
    }
  }
  set arcs {}
  set pin_text [string range $text $start $end]
  foreach body [lrange [split [string map [list "timing()" \x01] $pin_text] \x01] 1 end] {
    if {![regexp {timing_sense\s*:\s*(\w+);} $body -> sense] || ![regexp {timing_type\s*:\s*(\w+);} $body -> type]} {
      continue
    }
    foreach {- edge value} [regexp -all -inline {(cell_rise|cell_fall)\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $body] {
      dict set arcs $sense,$type,$edge $value
    }
  }
  if {![dict exists $arcs positive_unate,min_clock_tree_path,cell_rise] ||
      ![dict exists $arcs positive_unate,max_clock_tree_path,cell_rise]} {
    fail "$file: no rising clock tree arcs on $port"
  }
  return $arcs
}

# Read the forwarded clock's arc from clk_tod in a Liberty view
# The arc is a table over the load on clk_ptx; returns its rising and falling
# delays at the load that the constraints put on every output.
proc view_forward_arc {file load} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"clk_ptx\")" $text]
  set next [string first "pin(" $text [expr {$start + 1}]]
  if {$start < 0 || $next < 0} {
    fail "$file has no pin clk_ptx"
  }
  set pin_text [string range $text $start $next]
  if {![regexp {related_pin\s*:\s*"clk_tod";\s*timing_sense\s*:\s*positive_unate;\s*timing_type\s*:\s*combinational;} \
      $pin_text]} {
    fail "$file: clk_ptx has no positive-unate combinational arc from clk_tod"
  }
  set delays {}
  foreach edge {cell_rise cell_fall} {
    set pattern [string map [list EDGE $edge] {EDGE\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $pin_text -> index values]} {
      fail "$file: no $edge table on clk_ptx"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    set found ""
    for {set point 0} {$point < [llength $index] - 1} {incr point} {
      set low [lindex $index $point]
      set high [lindex $index $point+1]
      if {$load >= $low && $load <= $high} {
        set fraction [expr {($load - $low) / ($high - $low)}]
        set found [expr {[lindex $values $point] + $fraction * ([lindex $values $point+1] - [lindex $values $point])}]
        break
      }
    }
    if {$found eq ""} {
      fail "$file: the load $load fF lies outside the clk_ptx table"
    }
    lappend delays $found
  }
  return $delays
}

# Check the inputs before the sessions
if {![info exists ::env(LAYOUT)] || $::env(LAYOUT) eq ""} {
  fail "LAYOUT is not set; name the layout and the flow commit that built it"
}
set layout $::env(LAYOUT)
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
foreach {mode port} $clock_ports {
  foreach corner $corners {
    if {![file exists $build_dir/views/flexe_deskew_${mode}_$corner.lib]} {
      fail "$build_dir/views/flexe_deskew_${mode}_$corner.lib is missing; run make views"
    }
  }
}

# Run every mode and corner in a session of its own
set rows {}
foreach {mode port} $clock_ports {
  foreach corner $corners {
    puts "$script_name: timing $mode at the $corner corner"
    set log [file join $check_work "${script_name}_${mode}_$corner.log"]
    set ::env(INSERTION_MODE) $mode
    set ::env(INSERTION_CORNER) $corner
    set command [list openroad -no_init -no_splash -exit -threads $check_threads [info script]]
    if {[catch {exec {*}$command > $log 2>@1}]} {
      fail "$mode $corner session failed (log $log)"
    }
    set channel [open $log]
    set lines [split [read $channel] "\n"]
    close $channel
    set found {}
    foreach line $lines {
      if {[string match "$script_name:*" $line]} {
        puts $line
      }
      if {[regexp {^RESULT \S+ \S+ (\w+) (.*)$} $line -> kind values]} {
        dict set found $kind $values
      }
    }
    foreach kind {derated hold nominal clock_clk_tod clock_clk_prx clock_pclk forward peer} {
      if {![dict exists $found $kind]} {
        fail "$mode $corner: no $kind result in $log"
      }
    }
    set view $build_dir/views/flexe_deskew_${mode}_$corner.lib
    set arcs [view_arcs $view $port]
    foreach clock {clk_tod clk_prx pclk} {
      dict set found view_$clock [view_arcs $view $clock]
    }
    dict set found view_forward [view_forward_arc $view $output_load]
    lappend rows [list $mode $port $corner $found $arcs]
  }
}

# Compare the views with the arrivals without derates
set mismatch 0
puts ""
puts [format "%-7s %-10s %-5s %19s %19s %23s %10s %22s %9s %15s" mode port corner "view rise (ps)" "no derate (ps)" \
  "derated sinks (ps)" "flop mean" "west/east port mean" "reference" "SRAM (ps)"]
foreach row $rows {
  lassign $row mode port corner found arcs
  lassign [dict get $found derated] earliest latest - - - flop_mean - sram_early sram_late - west_mean east_mean reference
  lassign [dict get $found nominal] nominal_early nominal_late
  set view_min [dict get $arcs positive_unate,min_clock_tree_path,cell_rise]
  set view_max [dict get $arcs positive_unate,max_clock_tree_path,cell_rise]
  puts [format "%-7s %-10s %-5s %8.1f to %-8.1f %8.1f to %-8.1f %8.1f to %-12.1f %10.1f %10.1f / %-9.1f %9.1f %6.1f to %-6.1f" \
    $mode $port $corner $view_min $view_max $nominal_early $nominal_late $earliest $latest $flop_mean \
    $west_mean $east_mean $reference $sram_early $sram_late]
  if {abs($view_min - $nominal_early) > 0.5 || abs($view_max - $nominal_late) > 0.5} {
    puts "$script_name: $mode $corner: the view's rising arcs differ from the arrivals without derates by more than 0.5 ps"
    set mismatch 1
  }
}

# Show the view's other clock arcs, which no balancing should use
puts ""
foreach row $rows {
  lassign $row mode port corner found arcs
  set others {}
  dict for {key value} $arcs {
    if {$key ni {positive_unate,min_clock_tree_path,cell_rise positive_unate,max_clock_tree_path,cell_rise}} {
      lappend others "[string map {_unate "" _clock_tree_path "" cell_ ""} $key] [format %.1f $value]"
    }
  }
  puts "$script_name: $mode $corner other arcs on $port: [join $others {, }]"
}

# Show the other clocks at their own registers
puts ""
foreach row $rows {
  lassign $row mode port corner found arcs
  foreach clock {clk_tod clk_prx pclk} {
    lassign [dict get $found clock_$clock] early late mean
    set clock_arcs [dict get $found view_$clock]
    puts [format "%s: %s %s %s view %.1f to %.1f ps, registers %.1f to %.1f ps, reference %.1f ps" $script_name $mode \
      $corner $clock [dict get $clock_arcs positive_unate,min_clock_tree_path,cell_rise] \
      [dict get $clock_arcs positive_unate,max_clock_tree_path,cell_rise] $early $late $mean]
  }
  lassign [dict get $found forward] early late
  puts [format "%s: %s %s clk_ptx leaves its port driver %.1f to %.1f ps after clk_tod" $script_name $mode $corner \
    $early $late]
}

# Show the hold endpoints within the flat-timing margin
puts ""
foreach row $rows {
  lassign $row mode port corner found arcs
  lassign [dict get $found hold] worst inside worst_inside all
  puts [format "%s: %s %s worst hold %.2f ps, %d endpoints under %.0f ps, %d of them between registers (worst %s ps)" \
    $script_name $mode $corner $worst $all $flat_hold_margin $inside $worst_inside]
}

# Leave the notes as they are when a view disagrees with the layout
if {$mismatch} {
  puts "$script_name: the views do not match the database, so the integration notes were not written"
  exit 1
}

# Replace one generated region of the integration notes
proc replace_region {text name lines} {
  set begin ".. Begin of the $name that scripts/clock_insertion.tcl writes"
  set end ".. End of the $name that scripts/clock_insertion.tcl writes"
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} {
    fail "the integration notes have no markers for the $name"
  }
  set head [string range $text 0 [expr {$first + [string length $begin] - 1}]]
  return "$head\n\n[join $lines \n]\n\n[string range $text $last end]"
}

proc table_head {caption headings} {
  set lines [list ".. list-table:: $caption" "   :header-rows: 1" ""]
  set bullet "*"
  foreach heading $headings {
    lappend lines "   $bullet - $heading"
    set bullet " "
  }
  return $lines
}

# Tabulate clk_core by mode and corner
set insertion [table_head "clk_core insertion delay, rising edge, $layout" \
  {"Mode (clock port)" "Corner" "Liberty view, min to max (ps)" "All sinks with derates (ps)" \
   "Flip-flop mean (ps)" "Budget reference (ps)" "SRAM clock pins (ps)"}]
foreach row $rows {
  lassign $row mode port corner found arcs
  lassign [dict get $found derated] earliest latest - - - flop_mean - sram_early sram_late - - - reference
  lappend insertion "   * - ``$mode`` (``$port``)" "     - [dict get {slow SS fast FF} $corner]" \
    [format "     - %.1f to %.1f" [dict get $arcs positive_unate,min_clock_tree_path,cell_rise] \
      [dict get $arcs positive_unate,max_clock_tree_path,cell_rise]] \
    [format "     - %.1f to %.1f" $earliest $latest] [format "     - %.1f" $flop_mean] \
    [format "     - %.1f" $reference] [format "     - %.1f to %.1f" $sram_early $sram_late]
}

# Tabulate the other clocks, which do not depend on the mode
lappend insertion ""
lappend insertion {*}[table_head "Insertion delay of the other clocks, rising edge, mode_a, $layout" \
  {"Clock port" "Corner" "Liberty view, min to max (ps)" "Registers with derates (ps)" "Budget reference (ps)"}]
foreach clock {clk_tod clk_prx pclk} {
  foreach row $rows {
    lassign $row mode port corner found arcs
    if {$mode ne "mode_a"} {
      continue
    }
    lassign [dict get $found clock_$clock] early late reference
    set clock_arcs [dict get $found view_$clock]
    lappend insertion "   * - ``$clock``" "     - [dict get {slow SS fast FF} $corner]" \
      [format "     - %.1f to %.1f" [dict get $clock_arcs positive_unate,min_clock_tree_path,cell_rise] \
        [dict get $clock_arcs positive_unate,max_clock_tree_path,cell_rise]] \
      [format "     - %.1f to %.1f" $early $late] [format "     - %.1f" $reference]
  }
}
foreach row $rows {
  lassign $row mode port corner found arcs
  if {$mode eq "mode_a"} {
    lassign [dict get $found forward] early late
    lappend insertion "   * - ``clk_ptx`` (output, from ``clk_tod``)" "     - [dict get {slow SS fast FF} $corner]" \
      [format "     - %.1f rising, %.1f falling, with %.0f fF" {*}[dict get $found view_forward] $output_load] \
      [format "     - %.1f to %.1f at the port driver" $early $late] "     -"
  }
}

# Tabulate the hold endpoints within the margin
set hold [table_head "Hold endpoints under [format %.0f $flat_hold_margin] ps of slack, $layout" \
  {"Mode and corner" "Worst hold slack (ps)" "Endpoints under the margin" "Of them between registers" \
   "Worst between registers (ps)"}]
foreach row $rows {
  lassign $row mode port corner found arcs
  lassign [dict get $found hold] worst inside worst_inside all
  lappend hold "   * - ``$mode`` [dict get {slow SS fast FF} $corner]" [format "     - %.2f" $worst] \
    "     - $all" "     - $inside" "     - [expr {$worst_inside eq "-" ? "none" : $worst_inside}]"
}

# Tabulate the peer link at its pins, the worse of the two modes
# Setup slacks are read at SS and hold slacks at FF. The transmitter's data
# must change within 1,280 ps of the clk_ptx edge.
set worst {}
foreach row $rows {
  lassign $row mode port corner found arcs
  if {$mode eq "shift"} {
    continue
  }
  set index 0
  foreach slack [dict get $found peer] {
    set key $corner,$index
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    incr index
  }
}
lassign [list [dict get $worst slow,0] [dict get $worst fast,1] [dict get $worst slow,2] [dict get $worst fast,3]] \
  output_setup output_hold input_setup input_hold
set peer [table_head "Peer link timing at the block's pins, $layout, worse of mode_a and mode_b" \
  {"Figure" "Value (ps)" "From"}]
lappend peer "   * - earliest data change after the ``clk_ptx`` edge" [format "     - %.1f" $output_hold] \
  "     - output hold slack at FF" \
  "   * - latest data change after the ``clk_ptx`` edge" [format "     - %.1f" [expr {1280.0 - $output_setup}]] \
  [format "     - 1,280 ps less the output setup slack of %.1f ps at SS" $output_setup] \
  "   * - data may lag the forwarded clock by up to" [format "     - %.1f" $output_setup] "     - the same setup slack" \
  "   * - data may lead the forwarded clock by up to" [format "     - %.1f" $output_hold] "     - the same hold slack" \
  "   * - receiver setup slack beyond the window" [format "     - %.1f" $input_setup] "     - input setup slack at SS" \
  "   * - receiver hold slack beyond the window" [format "     - %.1f" $input_hold] "     - input hold slack at FF"
puts [format "%s: peer link output setup %.1f ps (SS), output hold %.1f ps (FF), input setup %.1f ps (SS),\
  input hold %.1f ps (FF)" $script_name $output_setup $output_hold $input_setup $input_hold]

# Write the regions into the integration notes
set notes doc/integration.rst
set channel [open $notes]
set text [read $channel]
close $channel
set text [replace_region $text "insertion tables" $insertion]
set text [replace_region $text "hold table" $hold]
set text [replace_region $text "peer link table" $peer]
set channel [open $notes w]
puts -nonewline $channel $text
close $channel
puts "$script_name: tables written into $notes"
