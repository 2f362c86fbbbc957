# Clock trunk layer check: the trunk from the rx_clk pad to the core center runs on Metal5
# under its double-width rule
# usage: openroad -exit scripts/check_trunk.tcl, with TRUNK_DB (default build/flow/final.odb) and
# TRUNK_LAYER (default Metal5)
# The trunk's nets are the nets into the trunk buffers (clk_trunk_*, flow/tree.tcl). Every one must
# carry a non-default rule, and its wire on horizontal layers other than the trunk layer must stay
# within jog_limit um a net: two gcells of 7.2 um, one at each pin, where the router lands the via
# stack. The wire on the trunk layer is reported.

set database [expr {[info exists ::env(TRUNK_DB)] ? $::env(TRUNK_DB) : "build/flow/final.odb"}]
set trunk_layer [expr {[info exists ::env(TRUNK_LAYER)] ? $::env(TRUNK_LAYER) : "Metal5"}]
set jog_limit 15.0
if {![file exists $database]} {
  puts "check_trunk: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[[[ord::get_db] getTech] findLayer $trunk_layer] eq "NULL"} {
  puts "check_trunk: FAIL, no layer $trunk_layer"
  exit 1
}

# Wire length by layer of one net, from its routed wire
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer {}
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne {}} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0])
                                        + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $lengths
}

set tech [[ord::get_db] getTech]
set failures 0
set nets 0
set total_on_layer 0
set total 0
foreach inst [$block getInsts] {
  if {![string match clk_trunk_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  incr nets
  set lengths [layer_lengths $net]
  if {[dict size $lengths] == 0} {
    puts "FAIL: trunk net [$net getName] has no routed wire"
    incr failures
    continue
  }
  set off_layer 0
  set on_layer 0
  set parts {}
  dict for {layer length} $lengths {
    set microns [expr {double($length) / $dbu}]
    lappend parts "$layer [format %.1f $microns]"
    set total [expr {$total + $microns}]
    if {$layer eq $trunk_layer} {
      set on_layer [expr {$on_layer + $microns}]
    } elseif {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set off_layer [expr {$off_layer + $microns}]
    }
  }
  set total_on_layer [expr {$total_on_layer + $on_layer}]
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  puts "trunk net [$net getName]: rule $rule_name, um by layer: [join $parts {, }]"
  if {$rule eq "NULL"} {
    puts "FAIL: trunk net [$net getName] has no non-default rule"
    incr failures
  }
  if {$off_layer > $jog_limit} {
    puts "FAIL: trunk net [$net getName] has [format %.1f $off_layer] um on horizontal layers other than $trunk_layer (limit $jog_limit um)"
    incr failures
  }
}
if {$nets == 0} {
  puts "check_trunk: FAIL, no trunk buffer clk_trunk_* in $database"
  exit 1
}
set figure "[format %.0f $total_on_layer] of [format %.0f $total] um on $trunk_layer over $nets trunk nets"
if {$failures > 0} {
  puts "check_trunk: FAIL, $figure, $failures faults"
  exit 1
}
puts "check_trunk: PASS, $figure"
