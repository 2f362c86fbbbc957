# Global routing
source [file dirname [info script]]/common.tcl
# The transmit outputs' hold is left out, as after the tree
set ::clock_tree_built 1
# Setup margin of the repair here: extraction read 0.1 ns worse than the global routes
set grt_setup_margin 0.2
open_scenes cts {slow fast} "set_false_path -hold -to \[get_ports {$transmit_data_ports}\]"

# Keep Metal2 and Metal3 light where the cells are, because crowded lower layers slow detailed
# routing, and give the channels between the macros their full capacity
# Every net between the spine and the logic north or south of a bank row crosses the row in a
# channel. With the adjustments everywhere, the three central channels filled, and global routing
# sent over 100 nets around the die's edge (one of them 5 mm long for 0.45 mm between its pins).
# The channels hold no cells, so their lower layers need no room for pin access.
foreach {layer adjustment} $channel_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach band [logic_bands] {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_region_adjustment $band -layer $layer -adjustment $adjustment
  }
}

# Route signals from Metal2
# Metal1 holds the rails and the cell pins, which the detailed router reaches by pin access.
set_routing_layers -signal $route_layer_bottom-$signal_layer_top

# Route and keep the congestion of every edge that overflows
global_route -congestion_report_file $build/grt.congestion.rpt -verbose

# Picture of the routing congestion
# The heat map is filled only on request when no GUI runs.
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} $build/grt_congestion.png

# Report timing with global-route parasitics before the repair
estimate_parasitics -global_routing
file delete $build/grt.rpt
report_clock_tree $build/grt.rpt "clock tree at slow, func, global-route parasitics"
report_scenes $build/grt.rpt "global-route parasitics, transmit hold left out"

# Repair on the global routes, since routing adds about 1.4 ns of setup and 0.4 ns of hold misses
# to the tree stage's figures and the ECO cannot reroute a routed database
# The resizer updates the global routes of the nets it changes; legalization then moves cells,
# whose nets are routed again incrementally.
# A second round repairs what legalization and rerouting of the first round's cells broke: in
# the crowded spine the legalizer moved some cells far enough to leave a 9 ns net.
set_dont_use $place_dont_use
for {set round 1} {$round <= 2} {incr round} {
  repair_design
  repair_timing -setup -setup_margin $grt_setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/grt.congestion.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  report_scenes $build/grt.rpt "global-route parasitics, after repair round $round, transmit hold left out"
}

# Repair antennas with diodes and reroute the nets that changed
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_supply_pins
check_antennas -report_file $build/grt.antenna.rpt

# Report the worst paths
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build/grt.paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $build/grt.paths.rpt

# Hold the clock trunk to Metal5, as the floorplan puts it
# Global routing gives the trunk's nets whatever layers have room (the sixth and seventh passes
# routed one 767 um stage on Metal3 and the other on Metal5), and the layer range that
# set_routing_layers -clock sets would bind every clock net that drives no register, about
# 3,500 nets. The detailed router follows each net's route guides, so the trunk's guides are
# replaced here: one run on Metal5 along the driver's gcell row and, where the load sits in
# another row (the pad's pin is about 50 um below the trunk buffers), one run on Metal4 in the
# load's column. The router adds the via stacks down to the pins. The trunk's double-width
# rule (flow/tree.tcl) applies on both layers. scripts/check_trunk.tcl measures the result.
# On (1): trial 16 (runs/flow_14_trunk_metal5.rst) routed the trunk on Metal5 this way, and
# with ECO rounds that route the changed nets alone (runs/flow_17_incremental_eco.rst) that
# routing closed. Off, global routing chose Metal3 for one trunk stage.
set trunk_guides 1
set trunk_layer Metal5
set trunk_jog_layer Metal4

proc gcell_index {lines coordinate} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] > $coordinate} {
      break
    }
    set index $i
  }
  return $index
}
proc gcell_span {lines first last limit} {
  set low [lindex $lines $first]
  set high [expr {$last + 1 < [llength $lines] ? [lindex $lines [expr {$last + 1}]] : $limit}]
  list $low $high
}
proc guide_trunk {horizontal vertical} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set h_layer [$tech findLayer $horizontal]
  set v_layer [$tech findLayer $vertical]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clk_trunk_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      switch [$iterm getIoType] {
        OUTPUT {lappend driver $iterm}
        INPUT {lappend loads $iterm}
      }
    }
    if {[llength $driver] != 1 || [llength $loads] != 1} {
      puts "ERROR: trunk net [$net getName] has [llength $driver] drivers and [llength $loads] loads, not one each"
      exit 1
    }
    set cells {}
    foreach iterm [concat $driver $loads] {
      set box [$iterm getBBox]
      lappend cells [gcell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [gcell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign $cells i0 j0 i1 j1
    $net clearGuides
    lassign [gcell_span $xs [expr {min($i0, $i1)}] [expr {max($i0, $i1)}] [$die xMax]] x0 x1
    lassign [gcell_span $ys $j0 $j0 [$die yMax]] y0 y1
    odb::dbGuide_create $net $h_layer $h_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    if {$j1 != $j0} {
      lassign [gcell_span $xs $i1 $i1 [$die xMax]] x0 x1
      lassign [gcell_span $ys [expr {min($j0, $j1)}] [expr {max($j0, $j1)}] [$die yMax]] y0 y1
      odb::dbGuide_create $net $v_layer $v_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    puts "trunk guide: [$net getName] on $horizontal from gcell ($i0, $j0) to ($i1, $j1)"
    incr count
  }
  if {$count == 0} {
    puts "ERROR: no trunk buffer found"
    exit 1
  }
}
if {$trunk_guides} {
  guide_trunk $trunk_layer $trunk_jog_layer
} else {
  puts "trunk guide: off, the trunk keeps the layers that global routing gave it"
}

write_db $build/grt.odb
