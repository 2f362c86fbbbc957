Antenna decks on the eighth pass's GDS: the kit's deck and a stricter copy
===========================================================================

The sign-off command's ``antenna`` check reads the router's antenna check on the routed wires
(``check_antennas``), which judges an SRAM input by the antenna values of the macro's LEF. Two
KLayout runs of the kit's antenna deck on the filled GDS of the eighth pass
(``/var/cache`` build of trial 20's second run, ``final.gds``, top cell ``htt_chip``), on
2026-12-27, four threads each, look at the same nets from the layout:

* The kit's deck as installed (``libs.tech/klayout/tech/drc/rule_decks/antenna.drc``):
  0 markers in every rule, 20 minutes (22:11 to 22:31 UTC).
* The stricter copy of that deck given in the sign-off command's guide (``signoff help
  closing``, section ihp-sg13g2): at each layer it counts a gate as protected only by a diode
  that the metals up to that layer join to it, where the kit's deck takes any diode on the
  finished net. 40 markers, 19 minutes (21:49 to 22:08 UTC),
  4.5 GB.

The 40 markers of the stricter copy are 8 gate polygons (two a gate), each repeated in the
cumulative rules of Metal3, Metal4, Metal5, TopMetal1 and TopMetal2 (``Ant.b``, limit 200, no
diode): the sum crosses 200 at Metal3 and, with a junction joined on Metal4 or Metal5, grows
little further. All 8 lie inside SRAM macros; none is a standard cell's gate. The macro pins nearest to
each gate (by location; the net inside the macro was not traced), with the deck's cumulative
ratio up to Metal3, its Metal1 and Metal2 part and its Metal3 part:

* bank 0's macro, gate at (499.2, 1612.7) um, 10 um from ``B_DIN[2]``: 211.9; 18.7 and 193.2.
* bank 0's macro, gate at (1112.3, 1612.7) um, 10 um from ``B_DIN[30]``: 210.0; 19.4 and 190.5.
* bank 1's macro, gate at (1517.3, 1651.6) um, 48 um from ``B_ADDR[2]``: 227.6; 79.3 and 148.3.
* bank 4's macro, gate at (3060.2, 1300.0) um, 49 um from ``A_ADDR[2]``: 202.5; 73.6 and 128.9.

The router's check (``check_antennas -net ... -verbose`` on the clean checkout's final database)
reads the nets' own wiring as the deck does: on bank 0's ``B_DIN[2]`` net 193.22 on Metal3 (the
deck's Metal3 part, to the hundredth) and 2.91 on Metal2, a cumulative 196.13 at Metal3, under
200 by 2%; ``B_DIN[30]``'s net reads 194.17 at Metal3 and 196.14 at Metal4. The macro's LEF
gives these pins an ``ANTENNAMAXAREACAR`` of 15.47 on Metal2 (the ratio of the macro's own
wiring from the pin to its gate, from ``ANTENNAPARTIALMETALAREA`` 2.925 um2 over
``ANTENNAGATEAREA`` 0.20085 um2), and the router's figure plus that value, 211.6, is the deck's
211.9: the router's check does not add a macro pin's own cumulative ratio from the LEF, and the
sign-off command's ``antenna`` check reads the router's. For the gates of banks 1 and 4 the
router's reading of the nearest pins' nets (bank 1's ``B_ADDR[2]``: 0.73 on Metal3, 75.16 on
Metal4) does not match the deck's figures. The sum of the router's ratio and the LEF's does
match them for two other pins (a scan of every SRAM input pin of the clean checkout's final
database by the trial script ``flow/diodes.tcl`` of branch ``trial-21-macro-diodes``): bank 1's
``B_ADDR[6]`` at 154.72 + 72.51 = 227.2 (the deck's 227.6) and bank 4's ``A_ADDR[6]`` at
129.67 + 72.51 = 202.2 (the deck's 202.5), so those gates are most likely theirs; the nets
inside the macros were not traced. That scan, with a margin of 10% (180), names 8 pins: these
four, bank 2's ``A_ADDR[9]`` (181.7), buffer memories 1 and 2's ``A_BIST_ADDR[8]`` (199.9, one
net) and buffer memory 1's ``A_ADDR[6]`` (225.7, which the deck does not flag). A diode or a wider margin on the nets into macro inputs, by the router's
ratio plus the pin's ``ANTENNAMAXAREACAR``, would close the gap; the flow uses one margin for
every net and does not read that value.

On a copy of the clean checkout's final database in memory, ``repair_antennas -ratio_margin 20`` and
``35`` (the database read as detailed routing, one iteration) found 0 violations and added no
diode, so the router's margin does not reach these nets once they are routed; the ECO's margin
of 30 applies to the global routes of the nets it changes, before detailed routing.

The guide allows a ratio up to 220 in this reading; one gate (bank 1, 227.6) is above that, three
are between 200 and 220. The guide's remedy, an ``sg13g2_antennanp`` beside each macro input
before global routing, is not in the flow; it would touch every SRAM input net (2,026 nets on
3,002 SRAM input pins, 15 of them with a diode, counted on the final database of the clean
checkout of 1e82c63, which equals the eighth pass's) in the crowded channels at the macros' pin
edges, and has not been tried. The kit's deck, the sign-off command and the router's check all pass these nets.

The stricter copy was made from the kit's deck with the three ``sed`` substitutions of the guide
in a scratch folder; neither deck is in the repository, and neither run is part of ``make
signoff``.

Since ``c84f402`` a stage after the ECO (``flow/diodes.tcl``) puts a diode beside each SRAM input
whose router ratio plus the pin's own LEF ratio comes within 10% of the limit; on the ninth
pass it placed 8, and the stricter copy found 0 markers on that pass's GDS
(``signoff_14_ninth_pass.rst``). The guide's remedy, a diode at every macro input before global
routing, is still not in the flow.
