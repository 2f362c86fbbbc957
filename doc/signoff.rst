Sign-off checks
===============

The chip is signed off by the installed ``signoff`` command, configured for the
level ``htt`` in ``signoff/htt.toml``. It judges the testbench on RTL and
netlists, equivalence, crossings, timing in every mode and corner, the layout,
DRC, LVS and static IR drop. The project's own scripts cover the targets that
the command does not measure. None of them repeats a check of the command.

You run all of them on the finished layout with one script:

.. code-block:: text

   scripts/signoff_checks.sh [DATABASE [NETLIST [GDS]]]

It takes ``build/flow/final.odb`` and ``build/flow/final.gds`` by default, and
writes the netlist from the database when none is given. It prints one line for
each check with ``PASS`` or ``FAIL`` and the figure, writes the same lines to
``build/checks/summary.txt``, keeps each log in ``build/checks/logs``, and exits
non-zero if any check fails. A check that cannot run (a missing file, a tool
crash, a report it cannot read) fails.

============  ===============================  =================================  =====================================
Line          Script                           Input                              Passes when
============  ===============================  =================================  =====================================
scan_shift    ``scripts/scan_shift.sh``        final netlist                      every chain shifts with its exact
                                                                                  delay and flushes 0110
clock_tree    ``scripts/clock_report.tcl``     final database and SPEF            insertion delay, skew and clock slew
                                                                                  are in limit at every corner and mode
clock_trunk   ``scripts/check_trunk.tcl``      final database                     every trunk net has its non-default
                                                                                  rule and runs on Metal5
tm2_spacing   ``scripts/check_tm2.py``         final GDS                          no TM2.bR violation
ir_map        ``scripts/ir_map.py``            voltage files of the sign-off run  a map and hot-spot list for each rail
reset_xcheck  ``scripts/reset_xcheck.sh``      final netlist                      no control output is unknown after
              ``--netlist``                                                       reset
utilization   ``scripts/check_floorplan.tcl``  placed database before the tree    utilization, macros, pads, chains
                                                                                  and layers meet the floorplan
antenna       ``scripts/check_antenna.sh``     final GDS                          no marker from the kit's antenna
                                                                                  deck nor from its stricter copy
============  ===============================  =================================  =====================================

The environment variables ``PLACED_DB`` (default ``build/flow/stitch.odb``),
``SIGNOFF_RUN`` (default ``build/signoff/htt``; ``make signoff`` gives
``build/signoff/full``), ``SPEF`` (default ``build/flow/final.spef``; ``make
signoff-checks`` gives the views' slow-corner SPEF) and ``IR_SUPPLY`` (default 1.2 V) change the other
inputs. Scripts and tools are started from the project root. A run on a
database after the clock tree, with parasitics estimated from placement, took
about four minutes with four threads.

Scan shift
----------

``scripts/scan_shift.sh NETLIST [CHAIN_REPORT]`` simulates the netlist in
Verilator with the cell functions from the kit's Liberty (``scripts/kit_models.sh``),
the clock-gate model in ``tests/models`` and the SRAM models, compiled with
``FUNCTIONAL``. Given a database (``.odb``), it first writes the netlist to
``build/checks/scan_NAME`` without the pad ring's physical-only cells.

The script traces every chain in the netlist from its ``rx_a`` pad to the
scan-out mux in front of its ``tx_data`` pad, and compares each chain's length
and end flops with ``build/flow/scan_chains.rpt``. The walks pass through
buffers and delay cells: the placement repair stage buffers the ``test_mode``
pad, which selects the SPI clock mux, and the clock-tree stage puts delay stages
between each scan-out mux and its pad. The testbench
``tests/scan_shift_tb.sv`` then holds ``test_mode`` and ``scan_en`` at 1,
pulses ``rst_n`` and releases it, and runs ``rx_clk`` at 40 ns. It shifts an
independent pseudo-random pattern into each of ``rx_a[3:0]`` for twice the
longest chain plus 64 cycles, then a 0110 pattern for the longest chain plus
64 cycles. Every output bit on ``tx_data[3:0]`` must equal the input bit
exactly one chain delay earlier.

A chain of L rising-edge flops has a delay of L cycles. Note that the MISO flop
runs on the falling edge and is last in chain 0, so that chain's delay is one
less than its length. When the trace and the report disagree, the check fails,
and the simulation still runs with the report's lengths so that you see which
chain is wrong. On a mismatch the testbench searches for the delay at which the
output does repeat the input and prints it.

Clock tree
----------

``scripts/clock_report.tcl`` runs in OpenROAD on a database after the clock
tree. It reads ``CLOCK_DB`` (default ``build/flow/final.odb``) and starts one
session for each corner in ``CLOCK_CORNERS`` (slow, typical, fast) and each mode
in ``CLOCK_MODES`` (func, shift, bist), because the timer cannot drop a mode's
constraints once read.

.. code-block:: text

   CLOCK_DB=build/flow/cts.odb openroad -no_splash -exit scripts/clock_report.tcl

Each session loads the corner's Liberty, reads the mode's SDC with
``clock_tree_built`` set, and takes parasitics from ``CLOCK_SPEF`` when given (a
``%c`` in it stands for the corner, so that each corner reads its own view's SPEF,
extracted as the sign-off command extracts and scaled to the corner's
capacitance), else extracts them from a routed database, else estimates them
from placement. ``make signoff-checks`` gives it the hand-off views' SPEFs.
The on-chip variation derates are set to 1.0, so that the figures are nominal
insertion delays. For every register and macro clock pin on ``rx_clk``, the
script follows the latest rising arrival back to its edge at the ``rx_clk``
port, so a pin behind an inverter is measured from the falling edge.

==========================  ==========  ===============================================================
Figure                      Limit       Measured as
==========================  ==========  ===============================================================
insertion delay             3.5 ns      latest arrival at any clock pin, from the port through the pad
skew                        0.6 ns      latest minus earliest arrival over the same pins
clock slew                  SDC limit   worst slew at every pin on those paths (pad, buffers, gates,
                                        muxes and clock pins)
==========================  ==========  ===============================================================

The insertion and skew limits are those of the requirements (section 3, Clock
tree). The slew is judged only when the mode's SDC sets ``set_max_transition
-clock_path``, and otherwise printed. ``CLOCK_SDC`` replaces the mode's SDC for
one run. The script prints the five latest and earliest sinks and the five
worst slews, and writes ``build/checks/clock/summary.txt`` with a row for each
corner and mode.

Clock trunk
-----------

``scripts/check_trunk.tcl`` runs in OpenROAD on a routed database (``TRUNK_DB``,
default ``build/flow/final.odb``) and checks that the ``rx_clk`` trunk, from the
west pad to the core centre, runs on Metal5 (``TRUNK_LAYER``) under its
double-width rule. The trunk's nets are the nets into the trunk buffers
(``clk_trunk_*``, placed by ``flow/tree.tcl``). For each it reads the routed
wire, sums the length on each layer, and fails where the net has no
non-default rule or carries more than 15 um on a horizontal layer other than
the trunk layer (two gcells of 7.2 um, one at each pin, where the router lands
its via stack). Vertical runs on Metal4, where the pad's pin sits below the
trunk's row, are allowed. It prints the length by layer of every trunk net and
the trunk layer's share of the total.

.. code-block:: text

   make check-trunk

The target runs the check, then runs it again with ``TRUNK_LAYER=Metal3`` and
requires that second run to fail.

TopMetal2 spacing
-----------------

``scripts/check_tm2.py LAYOUT`` checks the kit's recommended rule TM2.bR. Two
TopMetal2 lines must be at least 5.0 um apart where one of them is wider than
5.0 um and they run side by side for more than 50.0 um. The check keeps the
parts of TopMetal2 (134/0, outside inductor regions) that survive a shrink and
regrow by 2.5 um, finds every gap under 5.0 um with a projected run over 50.0 um,
and counts those that touch a wide part. Power straps, rings and the pads' own
shapes are all included on a GDS. On a database (``.odb``) only the wires are
read, not the shapes inside cells, which is enough to check a grid before the
GDS exists. The gaps are listed in ``build/checks/tm2``.

Antenna decks
-------------

``scripts/check_antenna.sh GDS TOPCELL OUTDIR`` runs two KLayout decks on the
GDS, side by side, each on one core in deep mode: the kit's antenna deck
(``antenna.drc`` of the kit's KLayout rule decks) as installed, and a stricter
copy of it that the script writes into ``OUTDIR`` at run time with the three
edits that the sign-off command's guide gives for IHP SG13G2 (its chapter on
closing, ihp-sg13g2). The kit's deck marks a gate as protected when a diode of
over 0.16 um2 is joined to it anywhere, and then holds its cumulative ratio to
the Ant.e and Ant.f limits (20,000 and 500); it counts a cell's drain, which
the top metals may be all that joins, as such a diode. The copy sets each
layer's ratio to zero only where a diode is joined to the gate by the layers
up to that one, and holds every sum to the Ant.b and Ant.d limits (200 and
20). The router's antenna check and the sign-off command's, which reads it, do
not add a macro input pin's own cumulative ratio from the macro's LEF
(``ANTENNAMAXAREACAR``); the decks read the macro's drawn gates in the GDS, so
the stricter copy sees the sum.

The check fails when either deck exits non-zero, when its log does not reach
the last rule (Ant.i), when its report lacks one of the 31 rules, and on any
marker. It prints each deck's marker count by rule. ``make check-antenna``
runs it on ``build/flow/final.gds``; ``scripts/signoff_checks.sh`` starts it
first, in the background, and reads its verdict last. On the 10.8 mm2 chip each
deck takes about 20 minutes.

IR drop maps
------------

``scripts/ir_map.py`` reads the node voltages that the ``signoff`` command
writes for each supply net (``ir/NET.voltage.csv`` in the run folder, with the
columns ``Instance``, ``X location``, ``Y location`` and ``Voltage``). You give
it the run folder or the files, and a database or DEF to name the nearest macro
or pad.

.. code-block:: text

   python3 scripts/ir_map.py build/signoff/htt --layout build/flow/final.odb

For each rail it writes ``build/checks/ir/NET.ir.png`` (the worst drop in every
20 um bin, with the die, core, macros and pads outlined and the hot spots
numbered) and ``NET.hotspots.txt`` (location, drop in mV and in percent, and the
nearest macro or pad). Hot spots are the worst nodes at least 150 um apart.
The drop on a ground net is its voltage, and on a power net the supply
(``--supply``, 1.2 V at the typical corner that the command uses) minus its
voltage. The script judges no limit, since the command judges the drop. It
fails on a missing or malformed file, and on a supply voltage that no node
lies near.

Reset X check on a netlist
--------------------------

``scripts/reset_xcheck.sh --netlist NETLIST`` runs the four-state reset
testbench in Icarus on a netlist, with the cell functions from Liberty in place
of the kit's Verilog models. Its output goes to ``build/checks/xcheck_NAME``.
Without ``--netlist`` the script runs on the RTL as before.

Failing inputs
--------------

Every script was run once on a bad input and failed, as below. The scan and
reset faults are copies of a netlist made under ``build/checks/faults``.

=================  ================================================  =========================================
Script             Bad input                                         Result
=================  ================================================  =========================================
scan_shift.sh      ``tests/cases/scan_shift_break.py cut``:          the trace breaks after 214 flops, and 874
                   the scan input of the middle flop tied low        of 1746 random bits and the flush differ
                                                                     on chain 0
scan_shift.sh      the cut above on the final netlist of the         855 of 1745 random bits and 32 of 64
                   first full pass                                   flush bits differ on chain 1
scan_shift.sh      ``tests/cases/scan_shift_break.py swap``:         chain 2 repeats its input 990 cycles
                   the scan inputs of the first and last             late, not 1680
                   flop in the netlist swapped
clock_report.tcl   a tree that ``clock_tree_synthesis`` built        skew 1.62 ns and insertion delay
                   with stock settings on a copy of the              3.68 ns at slow, every corner and mode
                   stitched database, with the macro clock           fails
                   pins 1.6 ns early
clock_report.tcl   ``CLOCK_SDC=tests/cases/clock_report_slew.sdc``,  224 tree pins over the limit
                   a 0.3 ns clock-path transition limit
check_trunk.tcl    the final database of the seventh full pass, on   FAIL: 755 of 1,689 um on Metal5; one
                   commit ce9556b, before the trunk's guides         stage 767 um on Metal3, the pad's net
                                                                     85 um on Metal3
check_trunk.tcl    ``TRUNK_LAYER=Metal3`` (``make check-trunk``)     fails on every trunk net that runs on
                                                                     Metal5
check_tm2.py       ``tests/cases/check_tm2_case.py`` writes          the allowed layout passes, the other
                   two GDS files to ``build/checks/tm2_case``        has exactly 1 violation (4.00 um over
                                                                     120 um)
ir_map.py          ``tests/cases/ir_map_malformed.voltage.csv``,     each fails and names the file
                   a missing file, and a folder with no
                   voltage file
reset_xcheck.sh    ``tests/cases/reset_xcheck_unknown.sh`` on        all 8856 checked cycles have an
                   ``build/flow/synth.v``, with one output           unknown output
                   pad driven unknown
signoff_checks.sh  the default inputs before ``final.odb``           every line but utilization fails
                   exists
check_antenna.sh   ``tests/cases/check_antenna_case.py`` writes      the allowed layout passes; on the plain
                   three GDS files (``make check-antenna-case``,     one both decks give 7 markers (Ant.b,
                   which CI runs)                                    Metal1 to TopMetal2); on the late one
                                                                     the kit's deck gives 0 and the stricter
                                                                     copy 7
check_antenna.sh   a missing GDS, and a relative report path that    each fails, the second with both
                   KLayout wrote nowhere (first version)             reports unread
=================  ================================================  =========================================

The layouts of ``check_tm2_case.py`` and ``check_antenna_case.py`` are generated
at run time and not kept in the repository. Each antenna case gate is 1 x 1 um of
GatPoly over Activ. The allowed layout holds a gate on 100 um2 of Metal1 (ratio
100) and a gate on 300 um2 of Metal1 with a 1 um2 diode contacted to that same
Metal1. The plain layout adds a gate on 300 um2 of Metal1 with no diode; the
late one adds a gate on 300 um2 of Metal1 whose diode sits on a Metal1 island of
its own, joined to the gate's Metal1 only through Via1 and Metal2.

In ``check_tm2_case.py``, the allowed layout holds the near misses, each of which the
rule must pass: lines of 4 um and of exactly 5 um at 3 um spacing over 100 um,
10 um lines 4 um apart over only 40 um, and 10 um lines exactly 5 um apart over
100 um. The other adds a 20 um ring segment and a 10 um strap 4 um apart over
120 um.
