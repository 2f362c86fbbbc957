Channels, port terminals, ECO and fill
======================================

Runs of the flow at commits ``d325372`` to ``796f761`` (RTL of ``c21f42a``). Timing is the
flow's own, with its extraction read back, at slow in ``func`` (``bist`` reads the same).

Detours around the bank rows
----------------------------

On the routed database of the previous run the worst setup path (-7.9 ns on a path of the
10 ns SPI-to-core bound) ran through a ``sg13g2_nand2_1`` that drove 1.01 pF with a 9.45 ns
slew. Its net has two loads, 446 um apart, but the router drew it over about 5 mm: west to a
free channel, north of the top bank row, east and back south. The congestion map showed why.
Each bank row is a wall of four macros 685 um wide with 60 um channels between them, and every
net between the spine and the logic north or south of a row must cross it in a channel. The
placed database has 401 nets that cross the south bank row and 212 that cross the north one.
With the layer adjustments applied everywhere (0.65 on Metal2, 0.5 on Metal3), the three
central channels filled and global routing sent the rest round the die's edge in 24 extra
iterations, which it reported as no overflow.

The channels hold no cells, so their lower layers need no room for pin access. Global routing
now keeps the full capacity of Metal2 to Metal4 in the macro rows and applies the adjustments
only in the horizontal bands of logic (``logic_bands`` in ``flow/common.tcl``). The picture
``grt_congestion.png`` is the global route of this run: the channels are yellow to green, and
the crowding is in the spine and the table block, where the cells are.

=============================  ==================  ==================
figure (routed, extracted)     before (07:33 run)  channels at full
=============================  ==================  ==================
setup WNS / TNS                -2.13 / -184.4 ns   -1.36 / -78.1 ns
hold WNS, slow / fast          -0.71 / -0.71 ns    -0.36 / -0.39 ns
clock skew, rx_clk             1.23 ns             0.85 ns
latest clock arrival           4.20 ns             3.77 ns
global-route wire length       6.09 m              5.96 m
=============================  ==================  ==================

Global routing still takes 24 extra iterations, now for the spine. The clock figures are the
flow's own (``report_clock_tree``, every register and macro clock pin of ``rx_clk``, slow,
no derate).

Port terminals
--------------

The sign-off command counts ports in its ``top_layer`` check, and the 43 signal ports had their
terminals on the bond pads' TopMetal2. The floorplan now puts each signal port's terminal on the
pad cell's pad pin at Metal5; the bond pad abuts that pin on every layer from Metal2 to
TopMetal2.

ECO on the routed database
--------------------------

The ECO stage was rewritten to follow an incremental round: extraction read back, leaf
balancing on the extracted wires (2,241 delay stages to a target of 3.47 ns), ``repair_design``,
setup repair (-1.34 to +0.003 ns on the extracted wires with wire-load estimates for new
nets, 35 cells resized), hold repair (335 buffers), legalization with every unchanged cell
locked, and rerouting of the 4,053 nets whose pins changed or moved. The detailed router then
stopped on kept wires that it read as askew (DRT-1010): first 43 nets at the banks' and
buffers' pins, then, with those rerouted too, nets at the east pads' core pins. With the nets at
macro and pad pins rerouted as well (6,731 nets), its first pass read 625,693 violations on
the kept wires (117,016 Metal2 minimum-area, 205,156 Metal3 shorts). The change is switched
off in ``flow/eco.tcl``: the stage reports the routed figures and passes the routed database
through, so the misses above stay open. The repair moves to the global-route stage, where the
resizer keeps the global routes up to date.

Fill
----

On the first filled GDS the kit's density deck read 33.96% Activ and 14.59% GatPoly over the
chip's outline (limits 35% and 15%), eight 800 um windows under 25% Metal5 (over the banks)
and three under 25% Metal1 (in the corners of the core, where the rows hold only fill cells).
``flow/fill.py`` now lays Activ and GatPoly fill in alternate stripes 0.42 um apart at their own
pitches, Metal1 fill between the rails of the row fill cells, and Metal5 fill over the macros
clear of their own Metal5. On that layout with the new fill, the density deck
(``density.drc`` alone) read 35.88% Activ and 15.41% GatPoly and found no violation; the own
report gives the same figures.

First deck results
------------------

A sign-off run of ``drc``, ``lvs`` and the layout checks on the first filled GDS (the first ECO's
layout, since replaced) passed ``lvs`` (26 of 26 items), ``grid``, ``macros`` and
``placement``. Its DRC run was stopped after 90 minutes with the well and latch-up decks still
running. The finished decks found, besides the densities above:

* ``Pad.fR_M2`` to ``Pad.fR_TM2`` (recommended exit length of 7 um from a pad): 548 on Metal2
  and 65 or 98 on each layer above, one or more at each of the 65 pads, where the bond pad
  abuts the pad cell's pad pin;
* ``M2.d``, ``M3.d`` and ``M4.d`` (minimum area): 40,704, 10,947 and 4,869, small via landings
  such as 0.21 x 0.29 um on Metal2 on that layout, which the sign-off command's own routing check
  counted as 7,499 on Metal2;
* ``M2.b``: 3.

The structure, equivalence, power and drop checks of that run stopped on a netlist in which a
balance buffer and its net had the same name; the balance stages now name them apart.
