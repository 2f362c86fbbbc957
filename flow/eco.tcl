# Engineering change on the routed database
source [file dirname [info script]]/common.tcl
# The transmit outputs stay out of hold repair, as after the tree
set ::clock_tree_built 1
open_scenes route {slow fast} "set_false_path -hold -to \[get_ports {$transmit_data_ports}\]"
set_dont_use $place_dont_use
set_routing_layers -signal $route_layer_bottom-$signal_layer_top
set block [ord::get_db_block]

# Extract the routed wires and read them back, since the timer does not see them otherwise
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/eco.spef
  read_spef $::build/eco.spef
}

# Count what is left to repair
proc open_violations {} {
  set count 0
  foreach scene [get_scenes *] {
    foreach path_delay {max min} {
      if {[scene_slack $scene $path_delay] < 0} {
        incr count
      }
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    # The output pads' board loads stand above their own limits on purpose
    if {[regexp {VIOLATED} $line] && ![regexp {^u_pad_} $line]} {
      incr count
    }
  }
  return $count
}

extract
file delete $build/eco.rpt
report_scenes $build/eco.rpt "routed, extracted, before the change"
set violations [open_violations]
puts "open violations: $violations"

# The change is switched off: after it, the detailed router read the kept wires as 625,693
# violations in its first pass (117,016 Metal2 minimum-area, 205,156 Metal3 shorts) and did not
# converge, so the routed database passes through unchanged and its misses stay open.
set eco_change 0
set remaining $violations
if {$violations > 0 && $eco_change} {
  # Global routing of the routed nets, as the base for incremental routing of the changed ones
  # The macro rows' channels keep their full capacity, as in the global routing stage.
  foreach {layer adjustment} $channel_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach band [logic_bands] {
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_region_adjustment $band -layer $layer -adjustment $adjustment
    }
  }
  remove_fillers
  global_route -start_incremental

  # Record each cell's master and each net's pins with their places, to find what the change touches
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    lsort $pins
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Balance the clock tree and repair on the extracted wires
  # Global-route parasitics read the tree's skew three times as large as extraction does, so the
  # repair works on the extracted wires. New nets have none and are timed by wire load.
  report_clock_tree $build/eco.rpt "clock tree at slow, func, extracted, before balancing"
  balance_leaves eco
  repair_design
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0

  # Legalize with every unchanged cell locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved, and off every net that reaches a
  # macro or pad pin, and route those nets again
  # Routing only those nets with every cell free to move stopped on wires left askew by moved
  # neighbours (DRT-1010), and rerouting every net ran for an hour. With the other cells locked,
  # the router still read the kept wires of 43 nets at the banks' and buffers' pins, and then of
  # nets at the east pads' core pins, as askew (DRT-1010, begin on the pin off the track grid, end
  # on the first track), so the nets at macro and pad pins are routed again as well.
  proc reaches_macro {net} {
    foreach iterm [$net getITerms] {
      set type [[[$iterm getInst] getMaster] getType]
      if {$type eq "BLOCK" || [string match PAD* $type]} {
        return 1
      }
    }
    return 0
  }
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
        || [reaches_macro $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: $changed nets changed, [llength $locked] cells held in place"
  global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt

  # Fill and route in detail, repairing antennas
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_supply_pins
  set_thread_count $route_thread_count
  route_in_detail $build/eco.drc.rpt
  check_antennas -report_file $build/eco.antenna.rpt
  puts "router markers [router_markers $build/eco.drc.rpt]"

  extract
  report_scenes $build/eco.rpt "after the change"
  report_clock_tree $build/eco.rpt "clock tree at slow, func, extracted, after the change"
  set remaining [open_violations]
  puts "open violations: $remaining"
}

# Keep the routed database when the change left more open items than it found
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco.drv.rpt
# The database is copied rather than written when nothing changed, since extraction drops the
# router's minimum-area patches from the wires (the sign-off command read 7,557 Metal2, 1,604
# Metal3 and 727 Metal4 minimum-area misses on a database written after extraction).
if {$violations > 0 && $remaining > $violations} {
  puts "the change left $remaining open items against $violations, so the routed database is kept"
  file copy -force $build/route.odb $build/final.odb
} elseif {$violations == 0 || !$eco_change} {
  if {$violations == 0} {
    puts "nothing to repair, the routed database passes through unchanged"
  } else {
    puts "the change is switched off, the routed database passes through with $violations open items"
  }
  file copy -force $build/route.odb $build/final.odb
} else {
  write_db $build/final.odb
}
