# Stage setup
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source [file dirname [info script]]/settings.tcl
}
set build $::env(FLOW_BUILD)
set_thread_count $thread_count

# Read the constraints and stop on any object they fail to match
# SDC=tests/cases/unmatched_port.sdc names a missing port and must stop here.
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(SDC)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {STA-[0-9]+} $messages]} {
    puts "ERROR: $::env(SDC) names objects that are not in the design"
    exit 1
  }
}

# Stop on endpoints that no constraint reaches, except ports that are clock sources
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set problems 0
  set category {}
  foreach line [split $messages "\n"] {
    if {[regexp {Warning} $line]} {
      set category $line
      if {![regexp {unconstrained endpoint} $line]} {
        incr problems
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [regexp {unconstrained endpoint} $category] && $name ni $sources} {
      incr problems
    }
  }
  if {$problems > 0} {
    puts "ERROR: constraints leave endpoints or registers untimed"
    exit 1
  }
}

# Open the previous stage's checkpoint
proc open_stage {name} {
  read_db $::build/$name.odb
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_estimate_layer
}

# Stop on any supply pin left off its net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        incr open
      }
    }
  }
  if {$open > 0} {
    exit 1
  }
}

# Stop on a macro that is unplaced, outside the core, off the grid, or too close to another
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set channel [expr {round($::macro_channel * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "ERROR: macro [$inst getName] is not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "ERROR: macro [$inst getName] lies outside the core"
      incr errors
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "ERROR: macro [$inst getName] is off the manufacturing grid"
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set box_other [$other getBBox]
      set gap_x [expr {max([$box_other xMin] - [$box xMax], [$box xMin] - [$box_other xMax])}]
      set gap_y [expr {max([$box_other yMin] - [$box yMax], [$box yMin] - [$box_other yMax])}]
      if {max($gap_x, $gap_y) < $channel} {
        puts "ERROR: macros [$inst getName] and [$other getName] are [expr {max($gap_x, $gap_y) / double($dbu)}] um apart"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    exit 1
  }
  return [llength $macros]
}

# Find the core-side net of the pad on a port
proc pad_core_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "ERROR: no port $port"
    exit 1
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      foreach pin {p2c c2p} {
        set core_pin [$inst findITerm $pin]
        if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
          return [$core_pin getNet]
        }
      }
    }
  }
  puts "ERROR: no pad drives the core from port $port"
  exit 1
}

# Open a checkpoint with every mode at the given corners, one scene for each pair
# Liberty is read for each corner and the SDC of each mode under its own name, with any
# extra constraints added to every mode.
proc open_scenes {name corners {extra {}}} {
  read_db $::build/$name.odb
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty $lib
    }
  }
  # Read every mode before defining any scene, because a scene defined between two
  # read_sdc -mode commands leaves the modes with each other's constraints
  foreach mode $::modes {
    set sdc $::constraints_dir/$mode.sdc
    if {$extra ne {}} {
      set sdc $::build/scratch_$mode.sdc
      set file [open $sdc w]
      puts $file "source $::constraints_dir/$mode.sdc\n$extra"
      close $file
    }
    sta::redirect_string_begin
    read_sdc -mode $mode $sdc
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {STA-[0-9]+} $messages]} {
      puts "ERROR: $::constraints_dir/$mode.sdc names objects that are not in the design"
      exit 1
    }
  }
  foreach mode $::modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
    }
  }

  # Layer parasitics after the scenes, since they are kept for each scene
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_estimate_layer
}

# Worst slack of one scene, setup (max) or hold (min), over every path group
proc scene_slack {scene path_delay} {
  sta::redirect_string_begin
  report_checks -scenes $scene -path_delay $path_delay -group_path_count 1 -format slack_only
  set text [sta::redirect_string_end]
  set worst 1e9
  foreach line [split $text "\n"] {
    # A group's name may hold a space, as "path delay" does
    if {[regexp {^\s*\S.*\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Total negative slack of one scene, over its failing endpoints
proc scene_tns {scene path_delay} {
  sta::redirect_string_begin
  report_checks -scenes $scene -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format end
  set text [sta::redirect_string_end]
  set total 0.0
  foreach line [split $text "\n"] {
    if {[regexp {\s(-[0-9]+\.[0-9]+) \(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
    }
  }
  return $total
}

# Write setup and hold figures for every scene to a report and the log
proc report_scenes {file title} {
  set report [open $file a]
  puts $report $title
  puts $report [format "  %-12s %9s %9s %9s %9s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach name [get_scenes *] {
    set line [format "  %-12s %9.3f %9.2f %9.3f %9.2f" $name \
      [scene_slack $name max] [scene_tns $name max] [scene_slack $name min] [scene_tns $name min]]
    puts $report $line
  }
  close $report
  puts [exec cat $file]
}

# Find every net that carries a clock, from the clock pads through buffers, inverters, gates and muxes
proc clock_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {rx_clk spi_clk} {
    lappend pending [pad_core_net $port]
  }
  set found {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output {}
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
        set output [$inst findITerm X]
      }
      if {$output ne {} && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return [dict values $found]
}

# Set or lift, in every mode, the case analysis that the mode's own SDC sets
proc case_analysis {action} {
  foreach mode $::modes {
    set_mode $mode
    set file [open $::constraints_dir/$mode.sdc]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^set_case_analysis\s+\S+\s+(.*)$} $line -> objects]} {
        if {$action eq "unset"} {
          eval unset_case_analysis $objects
        } else {
          eval $line
        }
      }
    }
    close $file
  }
}

# Report the clock arrival at every register and macro clock pin of rx_clk, from the rx_clk port
# The insertion delay is the latest arrival and the skew the spread over all of them.
proc report_clock_tree {file title} {
  set pins {}
  foreach pin [all_registers -clock rx_clk -clock_pins] {
    if {![string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    foreach pin [get_pins -quiet -hierarchical */$name] {
      lappend pins $pin
    }
  }
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set values [lmap item $arrivals {lindex $item 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set transmit {}
  foreach item $arrivals {
    if {[regexp {^core_tx_} [lindex $item 1]]} {
      lappend transmit [lindex $item 0]
    }
  }
  set pad_arrival [get_property [get_pins $::transmit_clock_pad/c2p] arrival_max_rise]

  set report [open $file a]
  puts $report $title
  puts $report [format "  %-34s %8d" "clock pins" [llength $values]]
  puts $report [format "  %-34s %8.3f ns  %s" "earliest arrival" [lindex $values 0] [lindex $arrivals 0 1]]
  puts $report [format "  %-34s %8.3f ns  %s" "insertion delay (latest)" [lindex $values end] [lindex $arrivals end 1]]
  puts $report [format "  %-34s %8.3f ns" "mean arrival" $mean]
  puts $report [format "  %-34s %8.3f ns" "skew" [expr {[lindex $values end] - [lindex $values 0]}]]
  if {[llength $transmit] > 0} {
    puts $report [format "  %-34s %8.3f to %.3f ns" "transmit registers" [tcl::mathfunc::min {*}$transmit] [tcl::mathfunc::max {*}$transmit]]
  }
  puts $report [format "  %-34s %8.3f ns" "tx_clk pad input" $pad_arrival]
  close $report
  puts [exec cat $file]
}

# Balance the leaf nets of rx_clk by chains of delay stages in front of the early sinks
# Nets and buffers get different names, since SPEF cannot tell a net's node from a pin of a cell
# with the same name.
# The gated registers sit one gate below the free ones and the macros, so every leaf net whose
# mean arrival lies more than half a stage below the target percentile gets a chain, in front of
# its own sinks alone. The tx_clk pad moves with the transmit registers on its net.
proc balance_leaves {prefix} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::balance_buffer]
  set leaf_arrivals {}
  set leaf_pins {}
  foreach pin [concat [all_registers -clock rx_clk -clock_pins] \
                 [get_pins -quiet -hierarchical */A_CLK] [get_pins -quiet -hierarchical */B_CLK] \
                 [get_pins -quiet -hierarchical */A_BIST_CLK] [get_pins -quiet -hierarchical */B_BIST_CLK] \
                 [get_pins $::transmit_clock_pad/c2p]] {
    if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaf_arrivals [$iterm getNet] [get_property $pin arrival_max_rise]
    dict lappend leaf_pins [$iterm getNet] $iterm
  }
  set all {}
  dict for {net values} $leaf_arrivals {
    set all [concat $all $values]
  }
  set all [lsort -real $all]
  set target [lindex $all [expr {int([llength $all] * $::balance_percentile)}]]

  set added 0
  dict for {net values} $leaf_arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set stages [expr {int(($target - $mean) / $::balance_stage_delay + 0.5)}]
    if {$stages < 1} {
      continue
    }
    set pins [dict get $leaf_pins $net]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $pins])}]
    set y [expr {int($sum_y / [llength $pins])}]
    set input $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master clk_balance_${prefix}_$added]
      set output [odb::dbNet_create $block clk_balance_net_${prefix}_$added]
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $output
      incr added
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "balance $prefix: target [format %.3f $target] ns, $added delay stages added"
  return $added
}

# Route in detail, then repair the antennas that routing left, with room made for the diodes,
# and route again, at most antenna_iterations times
proc route_in_detail {drc_report} {
  detailed_route -output_drc $drc_report -verbose 1
  for {set round 0} {$round < $::antenna_iterations && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_margin
    filler_placement $::fill_cells
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_placement -verbose
  check_supply_pins
}

# Count the markers in a detailed router's report
proc router_markers {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}

# The horizontal bands of the core that no macro row crosses, as {x0 y0 x1 y1} in microns
# A macro row's span in y is the union of its macros' outlines with the halo in y.
proc logic_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend spans [list [expr {[$box yMin] / double($dbu) - $::macro_halo_y}] \
                         [expr {[$box yMax] / double($dbu) + $::macro_halo_y}]]
    }
  }
  set x0 [expr {[$core xMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y [expr {[$core yMin] / double($dbu)}]
  set bands {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$low > $y} {
      lappend bands [list $x0 $y $x1 $low]
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < [$core yMax] / double($dbu)} {
    lappend bands [list $x0 $y $x1 [expr {[$core yMax] / double($dbu)}]]
  }
  puts "logic bands: $bands"
  return $bands
}
