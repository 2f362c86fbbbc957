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

# Extract the routed wires as the sign-off command does (flow/extract.tcl), scale the capacitance
# to this corner as it does (1.12 at slow, 0.88 at fast), and time with them
set cap_scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
set ::env(EXTRACT_DB) $build/final.odb
set ::env(EXTRACT_SPEF) $views/htt_chip_$corner.unscaled.spef
exec openroad -no_splash -exit -threads 1 [file dirname [info script]]/extract.tcl >& $views/extract_$corner.log
set file [open $views/htt_chip_$corner.unscaled.spef]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $cap_scale PF" text]} {
  puts "ERROR: the extracted SPEF has no capacitance unit of 1 PF"
  exit 1
}
set file [open $views/htt_chip_$corner.spef w]
puts -nonewline $file $text
close $file
file delete $views/htt_chip_$corner.unscaled.spef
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
