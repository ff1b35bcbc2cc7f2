# Clock gate clusters

# Each clock gate of the RTL is cloned once for every cluster of its
# flip-flops inside one clock region, so that a gate can take the place of
# a leaf buffer of the region's tree. A cluster holds at most
# gate_cluster_size flip-flops within gate_cluster_span, as a leaf buffer's
# sinks do. The clones share the gate's enable and test enable nets, which
# the repair after this step buffers.
source flow/clock_trace.tcl
source flow/clock_regions.tcl

set gate_cluster_size 16
set gate_cluster_span 20.0

# Split loads at the median of their longer side until each part is small
proc gate_cluster_split {loads size span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width <= $span && $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [gate_cluster_split [lrange $sorted 0 [expr {$middle - 1}]] $size $span] \
    [gate_cluster_split [lrange $sorted $middle end] $size $span]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster_span [expr {int($gate_cluster_span * $dbu)}]
set bounds [clock_region_bounds]
set port_sides [port_register_sides]

# Find the gates that the RTL instantiates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "gate_clusters: no clock gate found"
}

set clone_count 0
set flop_count 0
foreach gate $gates {
  set gate_name [$gate getName]
  set domain [clock_source $gate]
  if {$domain eq ""} {
    error "gate_clusters: $gate_name has no clock source"
  }
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]

  # Group the gated flip-flops by clock region
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      error "gate_clusters: $gate_name drives [$inst getName], which is not a flip-flop"
    }
    set region $domain
    if {$domain eq "clk_core"} {
      set region [clock_region_of $inst $bounds $port_sides]
    }
    set box [$inst getBBox]
    dict lappend groups $region [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }

  # Give each cluster its own gate at the cluster's centre
  set index 0
  dict for {region loads} $groups {
    foreach cluster [gate_cluster_split $loads $gate_cluster_size $cluster_span] {
      if {$index == 0} {
        set clone $gate
        set net $gated_net
      } else {
        set clone [odb::dbInst_create $block [$gate getMaster] ${gate_name}_$index]
        set net [odb::dbNet_create $block ${gate_name}_gclk_$index]
        [$clone findITerm CLK] connect $clock_net
        [$clone findITerm ENA] connect $enable_net
        [$clone findITerm SE] connect $test_net
        [$clone findITerm GCLK] connect $net
        incr clone_count
      }
      set x 0
      set y 0
      foreach load $cluster {
        lassign $load load_x load_y iterm
        incr x $load_x
        incr y $load_y
        if {$net ne $gated_net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set master [$clone getMaster]
      set x [expr {$x / [llength $cluster] - [$master getWidth] / 2}]
      set y [expr {$y / [llength $cluster] - [$master getHeight] / 2}]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr flop_count [llength $cluster]
      incr index
    }
  }
}
puts "gate_clusters: [llength $gates] gates cloned into [expr {[llength $gates] + $clone_count}] over $flop_count flip-flops"
