First full pass: clean checkout to a filled GDS and the full sign-off
=====================================================================

``make signoff`` was run from a clean clone of commit ``d325372``: its recipe rebuilt every
stage from synthesis to routing. The ECO stage failed there (DRT-1010, see
``flow_6_channels.rst``), so the clone was brought to commit ``796f761`` and the rest of the
recipe was run by hand (``make views``, ``signoff run signoff/htt.toml --out
build/signoff/full``, ``make signoff-checks``). The stages up to routing have the same inputs
at both commits, so their checkpoints stood. The run is therefore that of a clean checkout
of ``796f761``, in which the ECO stage only reports and passes the routed database through.

Times on 15 cores, with other runs beside it: synthesis to routing 53 minutes (routing 38),
ECO 1, finish (DEF, seal ring, stream, fill) 10, views 2 minutes. The sign-off command's
checks other than DRC took 31 minutes (LVS the longest); the DRC deck started at 10:24 and its
well and latch-up parts (``extra0`` and ``extra4`` of the deck) were still running four hours
and 45 minutes later, when the session ended, so the run gave no DRC verdict, no
``report.json`` and no figures of its own beyond those quoted here from its log and output
folders.

Sign-off command
----------------

Modes ``func``, ``shift`` and ``bist`` at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C). Checks that passed, apart from their pending rows, which this run
still listed (``nothing fails under the pending row``; the rows are removed since):
``design``, ``size``, ``bench`` (16 of 16), ``coverage``, ``mutants``, ``gatesim``, ``equiv``,
``rtl``, ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``antenna``,
``parasitics``, ``corners``, ``power``, ``ir``, ``lvs`` (26 of 26), ``sdc``, ``constrained``,
``exceptions``.

Open:

``slack`` (40 of 60 items pass). Worst path of each failing kind:

* setup, ``func`` and ``bist`` at slow: -6.31 ns, ``u_core.reg_list_reg/Q`` to
  ``u_core.u_regs.g_row[10].u_gate_a.u_cell_copy_1/GATE``, 120 of 16,038 endpoints, 142.9 ns in
  all. The path is the 10 ns bound on the SPI-to-core crossing into the table's clock-gate
  enables. The tree stage copies each gate beside each group of eight registers, so one enable
  net reaches copies spread over the table, and the weak gates that drive it were not
  buffered for the routed length.
* hold, ``func`` and ``bist``: -0.41 ns at slow and -0.35 ns at typical,
  ``u_core.g_bank[1].u_bank.bist_data_q[0]_reg/Q`` to the bank's ``B_BIST_DIN[0]``; -0.34 ns at
  fast, ``vote_addr[5]`` to ``A_ADDR[5]``. The macro inputs' hold was repaired before routing,
  against placement estimates.
* hold, ``shift``: -0.37 ns at slow, scan path ``u_core.u_regs.g_row[22].word_b_q[4]_reg/Q`` to
  ``u_core.u_regs.g_row[17].word_b_q[4]_reg/SCD``, 51 endpoints.
* output hold on ``tx_data``: -0.41 ns at slow, -0.45 ns at typical, -0.43 ns at fast. The
  ``tx_clk`` pad's rise at 10 pF comes 0.85 ns after the data pads' fall, and the delay stage
  that the clock-tree stage puts at each transmit pad had been removed by setup repair.

``clocks`` (18 of 21): clock-pin slew 308 ps at typical (limit 150 ps) on 783 of 6,722 pins,
in each mode, behind the ``sg13g2_buf_4`` leaf buffers of the clock gates. Registers on port
paths lie within their window of the mean arrival.

``electrical`` (1 of 28): at slow, 559 pins over the slew limit (worst 7.88 ns on a net of the
table's enable logic), 68 over capacitance (worst 804 fF), fanout 16 on the SPI clock's root
buffer; 73 fanout misses in ``shift`` (worst 53).

``routing`` (5 of 9): minimum area 7,557 on Metal2, 1,604 on Metal3 and 727 on Metal4, and 3
Metal2 spacing markers on one net. The command's note gives the cause of the first: no wire
has a patch, since extraction drops them and the ECO stage wrote the database after
extracting. ``top_layer`` passes with the port terminals on Metal5.

``drc``: the parts of the deck that had finished found M2.d 38,583, M3.d 10,017 and M4.d
4,448 (minimum area: small via landings, the patches of which extraction had dropped),
``Pad.fR_M2`` 548, ``Pad.fR_TM2`` 98 and ``Pad.fR_M3`` to ``Pad.fR_TM1`` 65 each (the
recommended 7 um exit from a bond pad, at every pad, where the bond pad abuts the pad
cell's pad pin), and ``M2.b`` 1. The front-end, wells and density parts found nothing:
Activ 35.83%, GatPoly 15.41%, and no 800 um window under its limit.

Figures
-------

=========================================  ===============================================
figure                                     value
=========================================  ===============================================
virus power, typical corner (``power``)    211.3 mW: macros 90.7, pads 77.5, clock 17.0,
                                           registers 10.6, logic 15.4, leakage 0.02 mW;
                                           workload of 204.7 us (43.3 uJ)
static drop at that power (``ir``)         VDD 17.7 mV (1.47%), VSS 13.3 mV (1.11%);
                                           limit 1.6%
core, die                                  6,201,463 um2, 10,799,915 um2
densities (deck)                           Activ 35.83%, GatPoly 15.41%, Metal1 38.82%,
                                           Metal2 38.53%, Metal3 48.75%, Metal4 49.77%,
                                           Metal5 49.59%, TopMetal1 42.57%,
                                           TopMetal2 36.88%
=========================================  ===============================================

The power figure comes from a run of ``signoff run signoff/htt.toml --only power`` on the same
files (``build/signoff/power_only``), made while the full run's DRC deck was still running; the
full run's own power check passed on the same inputs. The activity is the
``+test=workload`` power virus on the final netlist, counted from 730 to 935 us of the run.

Project checks
--------------

``make signoff-checks`` on the same database and GDS:

=============  ======  ======================================================================
check          result  figure
=============  ======  ======================================================================
scan_shift     FAIL    chains of 1,681, 1,681, 1,680, 1,680 flops; chains 1 to 3 judged at
                       the wrong delay (the check's fault, below); PASS after the fix
clock_tree     FAIL    insertion / skew at slow: 3.59 / 0.81 ns (func, bist), 3.74 / 0.96 ns
                       (shift); typical 2.49 / 0.67 ns; fast 1.84 / 0.59 ns
tm2_spacing    PASS    0 TM2.bR violations in the GDS
ir_map         PASS    VDD 17.66 mV (1.47%), VSS 13.31 mV (1.11%); maps ``ir_vdd.png``,
                       ``ir_vss.png``
reset_xcheck   PASS    8,856 cycles on the final netlist, none with an unknown output
utilization    PASS    53.0% on the stitched database
=============  ======  ======================================================================

The scan shift check passed on the stitched netlist and failed on every netlist from the
placement repair stage on, in chains 1 to 3. A 0.1 ns delay on every register's output in the
simulation models changed nothing. Bisecting the repair stage found the first failing netlist
right after the strong buffers behind the ``scan_en`` and ``test_mode`` pads, and the
simulation's own message showed each chain repeating its input at its full length (1,681 and
1,680 cycles) where the check expected 1,671, 1,662 and 1,679: the chains were whole, and the
check's tracer, which follows each clock pin back to ``rx_clk`` through the SPI clock mux,
took the mux's select for ``test_mode`` only when it was the pad's own net, so it counted
some SPI-domain registers as falling-edge ones. The tracer now follows ``test_mode`` and each
chain's end through buffers and the transmit delay stages. With that fix the check passes on
this run's final netlist (all four chains, both patterns), and a copy of that netlist with one
scan input tied low fails it.

IR drop
-------

The drop was computed by the sign-off command at the workload's power, fed only from the
supply pads; ``scripts/ir_map.py`` drew the maps and named the hot spots from its voltage files.
The hot spots of both rails lie in the spine between the bank rows, the area farthest from the
pad ring's feeds with the densest logic:

====  ====  ==================  ==========  =================================================
rail  spot  x, y (um)           drop        nearest macro, cell
====  ====  ==================  ==========  =================================================
VDD   1     1564, 1591          17.66 mV    bank 1 (12 um), ``clkbuf_5_12_0_clk``
VDD   2     1413, 1591          17.16 mV    bank 1 (11 um)
VDD   3     1401, 1365          17.09 mV    bank 6 (15 um)
VDD   5     2217, 1395          16.95 mV    bank 5 (46 um)
VSS   1     1558, 1588          13.31 mV    bank 1 (15 um), ``clkbuf_3_2_0_clk``
VSS   2     1707, 1542          12.54 mV    bank 1 (60 um)
VSS   4     1949, 1588          11.43 mV    bank 2 (15 um)
====  ====  ==================  ==========  =================================================

The grid has not changed since the placed chip, so no before-and-after pair exists yet. The
margin at VDD is 0.13 points of the 1.6% limit; the fix for the spine, if a later change
needs it, is a denser TopMetal1 and TopMetal2 mesh over the spine, which lies between the
macro grids of the two bank rows and is fed only by the core mesh at a 200 um pitch.

.. image:: ir_vdd.png
.. image:: ir_vss.png
