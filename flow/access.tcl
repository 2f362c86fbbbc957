# Pin access check of a database, in a session of its own
# usage: ACCESS_DB=X.odb openroad flow/access.tcl
# The ECO (flow/eco.tcl) asks here whether every pin has an access point before it routes. Run in
# the ECO's own session, pin_access set up the detailed router's view of the design before the
# changed nets lost their wires, and the next detailed_route then routed every net of the chip
# again rather than the changed ones alone: a test on trial 16's final database read the first
# iteration at 8 violations in 41 s with no pin_access before it, and at thousands (all nets
# rerouted) after it. Every ECO round up to here rerouted the whole chip that way.
source [file dirname [info script]]/common.tcl
read_db $::env(ACCESS_DB)
if {[catch {pin_access} error]} {
  puts "access: pin access failed: $error"
  exit 2
}
puts "access: every pin has an access point"
