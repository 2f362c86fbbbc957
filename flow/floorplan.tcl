# Floorplan and pad ring
source [file dirname [info script]]/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design htt_chip
source $platform_dir/setRC.tcl
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers that mapping put in, keeping pads and kit cells from the RTL
foreach pattern $kept_kit_cells {
  set_dont_touch [get_cells -quiet -filter "ref_name =~ $pattern" *]
}
remove_buffers
foreach pattern $kept_kit_cells {
  unset_dont_touch [get_cells -quiet -filter "ref_name =~ $pattern" *]
}

# Sum cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {[string match PAD* $class]} {
    continue
  }
  if {[dict exists $scan_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_map [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$class eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization, no narrower than the bank rows need
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {max($core_min_width, sqrt($core_area * $core_aspect))}]
set core_height [expr {$core_area / $core_width}]

# Keep the die tall enough for the longest vertical pad edge
set pad_depth [expr {$seal_ring_offset + $bond_pad_size + $pad_length}]
set side_pads [expr {max([llength $pads_west], [llength $pads_east])}]
set min_die_height [expr {2 * $pad_depth + $side_pads * $pad_width + ($side_pads + 1) * $min_pad_gap}]
set margin [expr {$pad_depth + $pad_ring_gap}]
set core_height [expr {max($core_height, $min_die_height - 2 * $margin)}]

# Snap the core to sites and rows
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Hold the outline of the freeze where one is set; it must lie on the site and row grid
if {[llength $core_outline] == 2} {
  lassign $core_outline core_width core_height
  foreach {size pitch name} [list $core_width $site_width width $core_height $row_height height] {
    set steps [expr {$size / $pitch}]
    if {abs($steps - round($steps)) > 1e-6} {
      puts "ERROR: the fixed core $name $size um is not a whole number of $pitch um steps"
      exit 1
    }
  }
  if {$core_height < $min_die_height - 2 * $margin || $core_width < $core_min_width} {
    puts "ERROR: the fixed core outline $core_outline is smaller than the pads or bank rows need"
    exit 1
  }
} elseif {[llength $core_outline] != 0} {
  puts "ERROR: core_outline must be empty or hold a width and a height"
  exit 1
}
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_ring_offset + $bond_pad_size}]

# Place one edge's pads in order, anchored groups centred at their fraction of the edge
proc place_edge {row names length} {
  set slots {}
  set start $::pad_depth
  set count [llength $names]
  set i 0
  while {$i <= $count} {
    set name [lindex $names $i]
    if {$i < $count && ![dict exists $::pad_anchors $name]} {
      incr i
      continue
    }
    if {$i == $count} {
      set group_start [expr {$length - $::pad_depth}]
      set group {}
    } else {
      set fraction [dict get $::pad_anchors $name]
      set group {}
      while {$i < $count && [dict exists $::pad_anchors [lindex $names $i]]
             && [dict get $::pad_anchors [lindex $names $i]] == $fraction} {
        lappend group [lindex $names $i]
        incr i
      }
      set group_width [expr {[llength $group] * $::pad_width + ([llength $group] - 1) * $::min_pad_gap}]
      set group_start [expr {$fraction * $length - $group_width / 2.0}]
    }
    lappend slots [list $start $group_start $group]
    if {$group eq {}} {
      break
    }
    set start [expr {$group_start + [llength $group] * ($::pad_width + $::min_pad_gap) - $::min_pad_gap}]
  }

  # Spread the free pads of each segment evenly, then the anchored group after it
  set next 0
  foreach slot $slots {
    lassign $slot segment_start segment_end group
    set free {}
    while {$next < $count && [lindex $names $next] ni $group && ![dict exists $::pad_anchors [lindex $names $next]]} {
      lappend free [lindex $names $next]
      incr next
    }
    set gap [expr {($segment_end - $segment_start - [llength $free] * $::pad_width) / ([llength $free] + 1)}]
    if {$gap < $::min_pad_gap} {
      puts "ERROR: pads on $row do not fit between [format %.1f $segment_start] and [format %.1f $segment_end] um"
      exit 1
    }
    set position [expr {$segment_start + $gap}]
    foreach name $free {
      place_pad -row $row -location $position u_pad_$name
      set position [expr {$position + $::pad_width + $gap}]
    }
    set position $segment_end
    foreach name $group {
      place_pad -row $row -location $position u_pad_$name
      set position [expr {$position + $::pad_width + $::min_pad_gap}]
      incr next
    }
  }
}

# Place the pads, corners, fillers and bond pads
place_edge IO_WEST $pads_west $die_height
place_edge IO_EAST $pads_east $die_height
place_edge IO_NORTH $pads_north $die_width
place_edge IO_SOUTH $pads_south $die_width
place_corners $pad_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}

place_bondpad -bond $bond_pad -offset [list 5.0 [expr {-$bond_pad_size}]] u_pad_*
remove_io_rows

# Put each signal port's terminal on the pad cell's pad pin at the top signal layer
# The bond pad abuts that pin on every layer from Metal2 to TopMetal2. With the terminal on the
# bond pad's TopMetal2, the ports stood above the top signal layer.
set top_signal [[[ord::get_db] getTech] findLayer $signal_layer_top]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match u_pad_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      set pin [$iterm getBBox]
    }
  }
  if {$pin eq {}} {
    puts "ERROR: port [$bterm getName] reaches no pad cell"
    exit 1
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top_signal [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "port terminals: $moved moved to $signal_layer_top on their pad cells"

# Check every pad is placed
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && ![$inst isPlaced]} {
    puts "ERROR: pad [$inst getName] is not placed"
    exit 1
  }
}

# Report
set report [open $build/floorplan.rpt w]
puts $report "cell area (scan twins)  [format %.0f $cell_area] um2"
puts $report "macro area              [format %.0f $macro_area] um2"
puts $report "core                    [format %.2f $core_width] x [format %.2f $core_height] um"
puts $report "die                     [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "utilization             [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"
puts $report "aspect                  [format %.2f [expr {$core_width / $core_height}]]"
close $report
puts [exec cat $build/floorplan.rpt]

write_db $build/floorplan.odb
