# Final timing of one mode

source flow/corners.tcl
source flow/stage_report.tcl
read_db $build_dir/final.odb

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final $mode

# Report the clock gates' enable checks
# A gate's latch takes its enable one tree stage ahead of the gate's
# flip-flops, so the enables get their own worst paths, setup at SS and hold
# at FF.
set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enable_pins [get_pins [$inst getName]/ENA]
  }
}
if {[llength $enable_pins] == 0} {
  puts "final: $mode has no clock gate"
  exit 1
}
foreach {check min_max corner} {setup max slow hold min fast} {
  set report_file $report_dir/final_gate_enable_${check}_$mode.rpt
  report_checks -path_delay $min_max -corner $corner -to $enable_pins -fields {slew cap} > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set worst ""
  foreach line [split $text "\n"] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack $start $end]
    }
  }
  if {$worst eq ""} {
    puts "final: no clock gate enable path in $report_file"
    exit 1
  }
  puts [format "final: %s clock gate enable %s %s ps at %s, %s to %s" $mode $check {*}[lrange $worst 0 0] $corner {*}[lrange $worst 1 2]]
}
