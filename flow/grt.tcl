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

write_db $build/grt.odb
