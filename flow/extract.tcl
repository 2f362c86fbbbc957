# Extract a routed database into a SPEF, in a session of its own
# usage: EXTRACT_DB=X.odb EXTRACT_SPEF=X.spef openroad flow/extract.tcl
# Extraction reorders the wires of the database it works on: a database written after it had lost
# the router's minimum-area patches (7,557 Metal2 misses on the first full pass), and the ECO's
# detailed router read its kept wires as 625,693 violations. So no stage that writes a database
# extracts; it reads the SPEF that this session writes.
source [file dirname [info script]]/common.tcl
read_db $::env(EXTRACT_DB)
# The kit's OpenRCX rules and the cut resistances in ohms that the sign-off extraction uses, so that the
# flow's slack reads as the sign-off command's (the platform's own rules read the third pass's
# worst setup path 0.84 ns shorter)
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {layer ohms} $extraction_cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
