ECO, finish and first layout sign-off
=====================================

The ECO stage (``flow/eco.tcl``) reads the routed database with every mode at slow and fast,
extracts the wires, and stops there when nothing is open. Otherwise it balances the clock
leaves again, repairs slew, setup and hold, routes every signal net again and writes
``build/flow/final.odb``. The finish stage (``flow/finish.sh``) writes the DEF, draws the seal
ring with the kit's generator, streams the GDS with KLayout and the kit's layer map, and fills
it (``flow/fill.py``). The views stage writes the GDS, an abstract LEF, the netlist, the SDC,
and a Liberty model and SPEF for each corner.

First ECO run
-------------

The first run made the database worse. Layout sign-off
(``signoff run ... --only placement,...,exceptions --out build/signoff/layout``) read::

   setup/func/slow_1p08V_125C: -7.3926 ns, u_core.row[3]_reg/Q to u_core.u_vote.step_q[4]_reg/D
   hold/func/slow_1p08V_125C: -2.7359 ns, u_core.u_corridor.page_q[1]_reg/Q to ...entry_table[618]_reg/SCD
   port_skew/func/slow_1p08V_125C/rx_clk: 1.409 ns (at most 0.5)
   rules/Min_Area/Metal2: 7499
   2360 of 44397 loaded nets have no or partial parasitics

Two faults in the flow caused this:

* ``extract_parasitics`` alone left the timer without wire parasitics (44,703 unannotated
  drivers by ``report_parasitic_annotation``). The ECO therefore balanced and repaired with
  zero wire load, and read a setup WNS of +0.95 ns where the same database with the
  extracted SPEF read back gives -2.12 ns. The ECO and view stages now write the SPEF and
  read it back.
* The balance stages named each buffer and its output net alike. In SPEF a net's node
  ``clk_balance_tree_1_271:39`` then reads as pin 39 of the buffer, so 1,730 nets kept only
  part of their parasitics, in the flow and in sign-off. The nets now have their own names.

The 7,499 Metal2 minimum-area markers appeared only after the ECO's second detailed route;
the routed database before it had none. The ECO also keeps the routed database now when
its change leaves more open items than it found.

Routed database before the ECO, extracted and read back in the flow (``func``, slow):

===================  ===========
figure               value
===================  ===========
setup WNS / TNS      -2.12 / -186.7 ns
hold WNS             -0.70 ns
clock skew           1.30 ns
insertion delay      4.16 ns
===================  ===========

Fill and seal ring
------------------

The kit's ``sealring.py`` draws the ring over the whole die (its width runs along y, so the
sides are passed swapped). The own fill places boxes on the filler datatype in a fixed grid
wherever a box keeps its spacing, flat in the top cell, in about 8 minutes. Densities over
the seal ring's outline, from ``build/flow/fill.rpt``:

=========  ========  ==========
layer      drawn %   with fill %
=========  ========  ==========
Activ      31.3      35.3
GatPoly    11.8      15.2
Metal1     28.5      39.5
Metal2     17.1      40.1
Metal3     33.8      50.6
Metal4     33.1      51.7
Metal5     28.1      45.7
TopMetal1  27.5      44.3
TopMetal2  23.3      38.4
=========  ========  ==========

Activ and GatPoly pass their global minimums (35% and 15%) by a few tenths only, because the
pad ring and the macros take half the die and only the channels, halos and the ring between
core and pads are free for fill. The kit's density deck has not been run on this GDS.

Not checked
-----------

DRC and LVS were not run. The three per-corner SPEF files are the same extraction, since the
platform's extraction rules hold one corner. The Liberty views of the first run were written
before the SPEF was read back, so they were timed without wires.
