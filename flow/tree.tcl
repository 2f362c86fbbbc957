# Clock tree
source [file dirname [info script]]/common.tcl
open_stage resize
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Find a new buffer and its output net, since insert_buffer appends a number to the names it is given
proc inserted {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      return $inst
    }
  }
  puts "ERROR: no buffer $prefix was inserted"
  exit 1
}
proc output_net {prefix} {
  [[[inserted $prefix] findITerm X] getNet] getName
}

# Build the trunk from the rx_clk pad to the core center, one buffer every trunk_pitch
# The trunk buffers sit on the core's middle row, which runs along the spine between the bank rows.
set pad_box [[$block findInst $clock_pad] getBBox]
set start_x [expr {double([$core xMin]) / $dbu + 5.0}]
set stages [expr {max(1, int(ceil(($center_x - $start_x) / $trunk_pitch)) + 1)}]
# Each buffer goes between the previous one and the loads, since insert_buffer keeps the net's
# name on the load side.
set load_net [[[[$block findInst $clock_pad] findITerm p2c] getNet] getName]
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$start_x + ($center_x - $start_x) * $stage / max(1, $stages - 1)}]
  insert_buffer -buffer_cell $trunk_buffer -net $load_net -location [list $x $center_y] \
    -buffer_name clk_trunk_${stage}_ -net_name clk_trunk_${stage}_
}

# Name the trunk's wires, the nets into each trunk buffer
set trunk_nets {}
for {set stage 0} {$stage < $stages} {incr stage} {
  lappend trunk_nets [[[[inserted clk_trunk_$stage] findITerm A] getNet] getName]
}
set tree_net [output_net clk_trunk_[expr {$stages - 1}]]
puts "trunk: $stages buffers from [format %.0f $start_x] to [format %.0f $center_x] um at y [format %.0f $center_y] um"

# Split the registers behind each clock gate into groups of at most cluster_size by location,
# and no wider than gate_group_span (the half-perimeter of their bounding box), and give every
# group its own copy of the gate and a leaf buffer behind it.
# A gate then sits one level above the leaf like a tree buffer, instead of heading a tree of its
# own below the main tree, which put 1.8 ns of skew between gated and free registers. The leaf
# buffer keeps the clock edge sharp, since the gate cell is weak.
proc split_by_location {pins} {
  set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  if {[llength $pins] == 1 || ([llength $pins] <= $::cluster_size && $span <= $::gate_group_span)} {
    return [list $pins]
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}}} $index] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]]] [split_by_location [lrange $sorted $half end]]
}

proc center_of {pins} {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

set leaf_master [[ord::get_db] findMaster $gate_leaf_buffer]
set gate_copies 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_cell [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_by_location $sinks]
  for {set group 0} {$group < [llength $groups]} {incr group} {
    set pins [lindex $groups $group]
    lassign [center_of $pins] x y

    # Add a copy of the gate for every group but the first
    if {$group == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$group]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect [odb::dbNet_create $block [$gated getName]_copy_$group]
      incr gate_copies
    }
    $copy setLocation [expr {$x - 2000}] $y
    $copy setPlacementStatus PLACED

    # Put a leaf buffer between the gate and its registers
    set leaf [odb::dbInst_create $block $leaf_master [$gate getName]_leaf_$group]
    set leaf_net [odb::dbNet_create $block [$gated getName]_leaf_$group]
    [$leaf findITerm A] connect [[$copy findITerm GCLK] getNet]
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
  }
}
puts "clock gates: [llength $gates] gates, $gate_copies copies added, each group behind a leaf buffer"
detailed_placement

# Bring back any gate that legalization pushed away from its leaf buffer, since the weak gate
# cannot drive a long wire, and legalize again
set gate_leaf_distance 20.0
set pulled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_leaf_buffer || ![string match *_leaf_* [$inst getName]]} {
    continue
  }
  set gate [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  set leaf_box [$inst getBBox]
  set gate_box [$gate getBBox]
  if {abs([$leaf_box xMin] - [$gate_box xMin]) + abs([$leaf_box yMin] - [$gate_box yMin]) > $gate_leaf_distance * $dbu} {
    $gate setLocation [$leaf_box xMin] [$leaf_box yMin]
    incr pulled
  }
}
detailed_placement
puts "clock gates: $pulled gates moved back beside their leaf buffers"

# Feed the tx_clk pad and the transmit registers from one level, so that clock and data leave together
# Each buffer takes a third of the registers sorted north to south, and the middle one also takes the pad.
# The tree then drives these buffers as its sinks, one level above the leaf like the clock gates.
proc pin_y {iterm} {
  set box [[$iterm getInst] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}
set transmit_pins {}
foreach iterm [[$block findNet $tree_net] getITerms] {
  foreach pattern $transmit_registers {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      lappend transmit_pins $iterm
    }
  }
}
set transmit_pins [lsort -integer -command {apply {{a b} {expr {[pin_y $a] - [pin_y $b]}}}} $transmit_pins]
set pad_pin [[$block findInst $transmit_clock_pad] findITerm c2p]
set group_count [expr {int(ceil(([llength $transmit_pins] + 1) / double($max_fanout - 1)))}]
set group_size [expr {int(ceil([llength $transmit_pins] / double($group_count)))}]
for {set group 0} {$group < $group_count} {incr group} {
  set pins [lrange $transmit_pins [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  if {$group == $group_count / 2} {
    lappend pins $pad_pin
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $pins] / $dbu}]
  set y [expr {$sum_y / [llength $pins] / $dbu}]
  set x [expr {min($x, double([$core xMax]) / $dbu - 10.0)}]
  insert_buffer -buffer_cell $transmit_leaf_buffer -net $tree_net -load_pins [lmap iterm $pins {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    -location [list $x $y] -buffer_name clk_transmit_leaf_${group}_ -net_name clk_transmit_leaf_${group}_
}
puts "transmit branch: [llength $transmit_pins] registers and the tx_clk pad on $group_count leaf buffers"

# Legalize the hand-placed buffers and keep them fixed while the tree is built
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_transmit_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Give the trunk double width and spacing on the layers it can use
create_ndr -name clock_trunk -width [list $clock_trunk_layers $trunk_ndr_width] \
  -spacing [list $clock_trunk_layers $trunk_ndr_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# Build the tree below the trunk and behind the SPI clock mux
set tree_nets [list $tree_net]
foreach net [clock_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      lappend tree_nets [$net getName]
    }
  }
}
puts "building the tree on [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -macro_clustering_size $cluster_size -macro_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -apply_ndr none -obstruction_aware
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_transmit_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Split every clock net that drives more than max_fanout loads, by location, each part behind
# its own tree buffer
# The tree builder gave the SPI clock's root buffer 16 loads, over the kit's fanout limit of 8.
set split 0
foreach net [clock_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set groups [split_by_location $loads]
  for {set group 0} {$group < [llength $groups]} {incr group} {
    set pins [lindex $groups $group]
    lassign [center_of $pins] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_root_buffer] clk_split_${split}]
    set output [odb::dbNet_create $block clk_split_net_${split}]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "clock fanout: $split buffers added on nets over $max_fanout loads"
detailed_placement

# Buffer any tree wire longer than clock_wire_limit
# The tree builder leaves some nodes with loads over a millimetre apart, which global routing
# showed at over 2 ns. The limit stays above the trunk's buffer pitch.
repair_clock_nets -max_wire_length $clock_wire_limit
detailed_placement

# Balance the leaf nets by delay buffers in front of the early ones
set ::clock_tree_built 1
read_sdc $::env(SDC)
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  balance_leaves tree_$round
  detailed_placement
}

# Legalize and connect the new buffers
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report insertion delay and skew with the tree in place
estimate_parasitics -placement
file delete $build/tree.rpt
report_clock_tree $build/tree.rpt "clock tree at slow, func, placement parasitics"

write_db $build/tree.odb
