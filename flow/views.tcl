# Hand-off views, one session a corner
source [file dirname [info script]]/common.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# Read the final database with this corner's Liberty alone, so that no view mixes corners
read_db $build/final.odb
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl

# Extract the routed wires and time with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/htt_chip_$corner.spef
read_spef $views/htt_chip_$corner.spef

# Timing model of the chip at its ports
write_timing_model -library_name htt_chip_$corner -cell_name htt_chip $views/htt_chip_$corner.lib

# Views that do not depend on the corner, written with the slow one
if {$corner eq "slow"} {
  write_abstract_lef $views/htt_chip.lef
  write_verilog $views/htt_chip.v
  write_sdc $views/htt_chip.sdc
  file copy -force $build/final.gds $views/htt_chip.gds
}
puts "views: [lsort [glob -tails -directory $views *]]"
