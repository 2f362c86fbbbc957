# Antenna diodes on the nets into SRAM and standard cell inputs, on the ECO's routed result
# usage: FLOW_BUILD=build/flow openroad flow/diodes.tcl   (reads final_eco.odb, writes diodes.odb)
#
# The router's antenna check (check_antennas), which the sign-off command reads too, does not add
# a macro pin's own cumulative ratio (ANTENNAMAXAREACAR in the macro's LEF: the wiring inside
# the macro from the pin to its gate). A stricter copy of the kit's antenna deck read bank 0's
# B_DIN[2] at 211.9 where the router read 196.13 and the LEF gives 15.47 for the pin
# (runs/drc_1_antenna_decks.rst). Here each SRAM input pin whose router ratio, on a layer not yet
# protected by a junction, plus the pin's own ratio comes within diode_margin percent of the
# limit gets an sg13g2_antennanp beside it, and only those nets are routed again. Standard cell
# inputs are judged by the router's ratio alone with the same margin: on the tenth pass the
# stricter deck read a clock gate's SCE at 200.29 where the router read 199.37
# (runs/signoff_16_tenth_pass.rst).
source [file dirname [info script]]/common.tcl

set diode_margin 10
if {[info exists ::env(DIODE_MARGIN)]} {
  set diode_margin $::env(DIODE_MARGIN)
}
set input_db $build/final_eco.odb
read_db $input_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pins' own cumulative ratio, the largest over its layers, from the macros' LEFs
set own_ratio {}
foreach master [list $bank_master $buffer_master] {
  set file [open $sram_dir/lef/$master.lef]
  set pin {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)\s+LAYER} $line -> value]} {
      set key $master/$pin
      if {![dict exists $own_ratio $key] || [dict get $own_ratio $key] < $value} {
        dict set own_ratio $key $value
      }
    }
  }
  close $file
}
puts "diodes: [dict size $own_ratio] macro pins with their own ratio in the LEFs"
if {[dict size $own_ratio] == 0} {
  puts "ERROR: no ANTENNAMAXAREACAR read from the macro LEFs"
  exit 1
}

# The router's ratios of every pin, from its verbose report
set report $build/diodes.antenna.rpt
check_antennas -verbose -report_file $report
set file [open $report]
set pin {}
set layer {}
set last_cumulative {}
set flagged {}
set judged 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    set key $master/[string range $pin [expr {[string last / $pin] + 1}] end]
    set own [expr {[dict exists $own_ratio $key] ? [dict get $own_ratio $key] : {}}]
    if {$own ne ""} {
      incr judged
    } elseif {[string match sg13g2_* $master]} {
      # A standard cell input has no own ratio; the margin covers the decks' own area sums
      set own 0.0
    }
  } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
    set last_cumulative {}
  } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
    set last_cumulative $value
  } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)} $line -> required]} {
    if {$own ne "" && $last_cumulative ne "" && $required > 0
        && $last_cumulative + $own > $required * (1.0 - $diode_margin / 100.0)} {
      if {![dict exists $flagged $pin]} {
        puts "diodes: [string map {\\ {}} $pin] $layer [format %.2f $last_cumulative] + own [format %.2f $own] against $required"
      }
      dict set flagged $pin 1
    }
    set last_cumulative {}
  }
}
close $file
puts "diodes: $judged macro input pins and every standard cell input judged, [dict size $flagged] near or over the limit"
if {$judged == 0} {
  puts "ERROR: no macro input pin found in the router's report"
  exit 1
}
if {[info exists ::env(DIODES_DRY)]} {
  exit 0
}

# A diode beside each flagged pin, outside the macro's edge, then legalized with every other cell
# locked
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }
}
foreach band [logic_bands] {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_region_adjustment $band -layer $layer -adjustment $adjustment
  }
}
set_routing_layers -signal $route_layer_bottom-$signal_layer_top
remove_fillers
global_route -start_incremental

set diode_master [[ord::get_db] findMaster $antenna_diode]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
set changed_nets {}
foreach pin [dict keys $flagged] {
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
  set macro [$block findInst $inst_name]
  if {$macro eq "NULL"} {
    puts "ERROR: no instance $inst_name"
    exit 1
  }
  set iterm [$macro findITerm $pin_name]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set mbox [$macro getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  # A standard cell's diode starts on the cell's own row and legalization moves it beside
  # the cell; an SRAM pin lies on the macro's lower edge (R0) or upper edge (MX)
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    set y [$mbox yMin]
  } elseif {abs([$box yMin] - [$mbox yMin]) < abs([$box yMax] - [$mbox yMax])} {
    set y [expr {[$mbox yMin] - $row_height}]
  } else {
    set y [$mbox yMax]
  }
  set name eco_macro_diode_$count
  while {[$block findInst $name] ne "NULL"} {
    incr count
    set name eco_macro_diode_$count
  }
  incr count
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set changed_nets [$net getName] $net
  puts "diodes: $name on [$net getName] at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# As in the ECO's rounds: wires that the incremental global route left on the changed nets come
# off, and the trunk's nets with a non-default rule are routed again from their guides
set again 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changed_nets [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr again
    }
  }
}
puts "diodes: $count diodes placed, wires of $again nets taken off"
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins
set_thread_count $route_thread_count
detailed_route -output_drc $build/diodes.drc.rpt -verbose 1
set_thread_count $thread_count

# Repair a net that its new route left over the rule, as the ECO's rounds do
# On the tenth pass the route around a standard cell's diode left a second gate of that net at
# 202.34 on Metal4.
for {set round 0} {$round < $antenna_iterations && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  set_thread_count $route_thread_count
  detailed_route -output_drc $build/diodes.drc.rpt -verbose 1
  set_thread_count $thread_count
}
set markers [router_markers $build/diodes.drc.rpt]
set antennas [check_antennas -report_file $build/diodes.after.antenna.rpt]
puts "diodes: router markers $markers, antenna nets $antennas"
if {$markers != 0 || $antennas != 0} {
  puts "ERROR: the diodes' routing left $markers markers and $antennas antenna nets"
  exit 1
}
write_db $build/diodes.odb
