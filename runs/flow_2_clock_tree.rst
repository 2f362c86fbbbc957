Clock tree
==========

The tree for ``rx_clk`` is built by ``flow/tree.tcl`` and the timing after it is repaired
by ``flow/cts.tcl``. The budget is 3.5 ns of insertion delay from the ``rx_clk`` pad and
0.6 ns of skew over every register and macro clock pin, at slow. Figures below are from
``build/flow/tree.rpt`` and ``build/flow/cts.rpt`` with placement parasitics, in ``func``.

Structure
---------

A trunk of three ``buf_16`` runs from the pad on the west edge to the core center along the
spine, with a double-width, double-spacing rule on Metal4 and Metal5. The tree builder then
works on the trunk's last net with clusters of at most 8 sinks. Seventeen transmit registers
and the ``tx_clk`` pad hang on three ``buf_4`` that the tree drives as sinks, so that clock
and data leave from the same level.

First attempts
--------------

The stock tree, with every clock gate's output net given its own tree, missed both limits
by far::

   insertion delay (latest)    5.405 ns  u_core.u_corridor.bin_3_q[62]_reg/CLK
   skew                        2.233 ns

The gated registers sat behind the main tree, the gate, and a second H-tree of up to seven
levels under the gate (1.2 ns for the 270 corridor registers). The cause was structural, so
the run changed the structure rather than the tree builder's settings:

* Each clock gate is copied once for every group of at most 8 of its registers, grouped by
  location, and each copy drives its group through a ``buf_4`` leaf buffer (708 copies of
  202 gates). A gate then takes the place of a leaf-level tree buffer.
* Wires are estimated on a routing layer's resistance rather than the platform's clock wire.
* After the tree, each leaf net whose mean arrival lies more than half a stage below the 90th
  percentile gets a chain of ``buf_4`` delay stages in front of its own sinks (1,884 stages in
  two rounds). The ``tx_clk`` pad moves with the transmit registers on its net.
* A gate that legalization pushed away from its leaf buffer is moved back beside it (91
  gates), since the weak gate cannot drive a long wire. Before this, seven registers of one
  table row arrived 0.5 ns late behind a gate with a 0.45 ns output slew.

The tree builder skips a net that already holds one of its own buffer types (CTS-0105), so
the trunk uses ``buf_16``, the tree ``buf_8`` and the hand-placed branches ``buf_4``.

Timing repair after the tree
----------------------------

The modes are loaded at slow and fast together. The transmit outputs are left out of hold
repair: with two corners loaded, the ``tx_clk`` latency is taken from the slow corner against
fast data, which read -3.82 ns and stopped ``repair_timing`` from inserting any hold buffer
(RSZ-0064, two buffers in 851 endpoints). The data instead pass a ``dlygate4sd3_1`` in front
of each transmit pad, which covers the 0.2 ns that the slow corner alone shows.

==================  ================  ================
figure              after the tree    after repair
==================  ================  ================
insertion delay     3.436 ns          3.443 ns
skew                0.281 ns          0.289 ns
setup WNS, slow     +0.02 ns          +0.17 ns
hold WNS, slow      -1.65 ns          +0.04 ns
hold WNS, fast      -0.31 ns          +0.05 ns
hold buffers        0                 537
==================  ================  ================

The figures hold in ``func``, ``shift`` and ``bist`` alike. The transmit hold is left for the
routed single-corner check.

Global route and extraction
---------------------------

Global routing showed the first tree far worse than its placement estimate: 5.86 ns of
insertion and 3.18 ns of skew, with hold at -2.69 ns (slow) and setup at -1.28 ns. One tree
node (``clknet_5_16_0_clk``) drove seven buffers spread over 1,255 um, which took 2.4 ns. With
the inner tree nets held to Metal4 and Metal5, that wire detoured around the banks, whose
obstructions cover Metal1 to Metal4. Without the layer limit the same tree read 4.25 ns and
1.50 ns.

Two further runs followed, each judged at global route:

===================================  ==============  ==============  ==============
tree                                 placement       global route    extracted
===================================  ==============  ==============  ==============
buffers every 500 um, Metal4 limit   0.29 / 3.44     3.18 / 5.86
buffers every 250 um, wires < 400    0.64 / 4.66     1.73 / 5.40
obstruction-aware, wires < 800       0.31 / 3.45     1.44 / 4.43     1.30 / 4.16
===================================  ==============  ==============  ==============

Figures are skew / insertion delay in ns, at slow in ``func``. The obstruction-aware tree
(``clock_tree_synthesis -obstruction_aware``) with ``repair_clock_nets`` at 800 um is the one
kept. Its late tail is a few leaf nets whose wires cross a bank row, and the early side is
the registers placed near the trunk. Neither limit is met on the routed tree: the skew is
twice the 0.6 ns budget and the insertion delay 0.66 ns over 3.5 ns. Balancing on the
global-route estimate was tried in the global-route stage and stopped with EST-0104
(inconsistent parasitics state) after the buffers were added, so the routed-tree balancing
moved to the ECO stage, on extracted wires.

The trunk's non-default rule is applied to its three nets. Which layers the router gave the
trunk has not been checked.
