# Timing repair after the clock tree
source [file dirname [info script]]/common.tcl

# Time with propagated clocks from here on, at slow and fast in every mode
# The transmit outputs are left out of hold repair. With two corners loaded the tx_clk latency
# mixes them (slow clock against fast data), so the check is met by a fixed delay below instead.
set ::clock_tree_built 1
open_scenes tree {slow fast} "set_false_path -hold -to \[get_ports {$transmit_data_ports}\]"
set_dont_use $place_dont_use
estimate_parasitics -placement
file delete $build/cts.rpt
report_scenes $build/cts.rpt "after the tree, before repair"

# Repair slew and capacitance on the new nets
repair_design

# Delay the transmit data at their pads, so that they change after tx_clk at the receiver
# Data and clock leave from one tree level through the same pad type, and the pad's rise and fall
# times and the OCV derates leave the data about 0.4 ns early at slow. With two corners loaded the
# tx_clk latency mixes them, so a fixed delay cell is used rather than repair_timing.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $transmit_hold_cell]
set transmit_delays {}
foreach port [concat $transmit_data_ports] {
  foreach bterm [$block getBTerms] {
    if {![string match $port [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set pad [$iterm getInst]
      if {![string match PAD* [[$pad getMaster] getType]]} {
        continue
      }
      set pad_input [$pad findITerm c2p]
      set box [$pad getBBox]
      set core [$block getCoreArea]
      for {set stage 0} {$stage < $transmit_hold_stages} {incr stage} {
        set data [$pad_input getNet]
        set delay [odb::dbInst_create $block $delay_master [$pad getName]_hold_$stage]
        set delayed [odb::dbNet_create $block [$data getName]_delayed_$stage]
        $pad_input disconnect
        $pad_input connect $delayed
        [$delay findITerm A] connect $data
        [$delay findITerm X] connect $delayed
        $delay setLocation [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}] \
          [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
        $delay setPlacementStatus PLACED
        lappend transmit_delays [$delay getName]
      }
    }
  }
}
detailed_placement
# Keep the delay stages from timing repair, which removed the single stage of the first routed chip
# Their supply pins are joined first, since global_connect passes over cells marked dont_touch.
global_connect
set_dont_touch [get_cells $transmit_delays]
estimate_parasitics -placement

# Repair setup, then hold with a margin at both corners
repair_timing -setup -setup_margin $post_tree_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report, with the transmit hold still left out
estimate_parasitics -placement
report_scenes $build/cts.rpt "after repair, transmit hold left out"
report_clock_tree $build/cts.rpt "clock tree at slow, func, placement parasitics"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build/cts.paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $build/cts.paths.rpt
report_design_area

write_db $build/cts.odb
