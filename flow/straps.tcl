# Top mesh straps widened on the routed chip
# usage: FLOW_BUILD=build/flow openroad flow/straps.tcl   (reads diodes.odb, writes final.odb)
#
# The tenth pass read 1.66% of static drop on VDD at virus power (limit 1.6%), along the spine
# between the bank rows, where the power grid stage's 10 um straps on TopMetal1 and TopMetal2
# carry the most current (runs/signoff_16_tenth_pass.rst). No signal is routed above Metal5, so
# the mesh straps are widened here, after routing, to the width of the core ring; the via stacks
# and TopVia2 arrays stay as the grid stage drew them.
# On that database the drop was 1.49% with 16 um straps and 1.42% with 20 um (the command's own
# solver script run by hand on copies).
source [file dirname [info script]]/common.tcl

set strap_width 20.0
read_db $build/diodes.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drawn [expr {round($mesh_width * $dbu)}]
set grow [expr {round(($strap_width - $mesh_width) * $dbu / 2)}]

# Collect the straps of each supply: vertical on TopMetal1, horizontal on TopMetal2
# The wide part stays inside the core: at the ring the straps keep their drawn width, because a
# 20 um strap end came within 0.88 um of a pad's feed on TopMetal2 (rule TM2.b, 2 um) on the
# east side in the first run of this stage.
set core [$block getCoreArea]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$layer eq "TopMetal1" && $width == $drawn && $height > $width} {
        lappend straps [list $swire $box [expr {[$box xMin] - $grow}] [expr {max([$box yMin], [$core yMin])}] \
                          [expr {[$box xMax] + $grow}] [expr {min([$box yMax], [$core yMax])}]]
      } elseif {$layer eq "TopMetal2" && $height == $drawn && $width > $height} {
        lappend straps [list $swire $box [expr {max([$box xMin], [$core xMin])}] [expr {[$box yMin] - $grow}] \
                          [expr {min([$box xMax], [$core xMax])}] [expr {[$box yMax] + $grow}]]
      }
    }
  }
}

# Add the wide part of each strap over its drawn shape
foreach strap $straps {
  lassign $strap swire box x0 y0 x1 y1
  odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 [$box getWireShapeType]
}
puts "straps: [llength $straps] mesh straps widened from $mesh_width to $strap_width um inside the core"
if {[llength $straps] != 50} {
  puts "ERROR: expected 50 mesh straps (15 TopMetal1 and 10 TopMetal2 a supply), found [llength $straps]"
  exit 1
}

# Check the grid is still whole
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/final.odb
