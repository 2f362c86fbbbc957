Second full pass: ``make signoff`` from a clean checkout, every check with a verdict
====================================================================================

``make signoff`` was run from a clean clone of commit ``34e0594`` (flow of ``fab80b2``, RTL of
``c21f42a``), with the sign-off command at version 1.6d. It rebuilt every stage from synthesis
to the filled GDS and the hand-off views, ran ``signoff run signoff/htt.toml -j 8 --record
--out build/signoff/full`` in ``func``, ``shift`` and ``bist`` at slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C), and then the project's own checks. It is the first
full run in which every check of the command reached a verdict.

The kit's extra DRC rules are left out (``[decks] extra_rules = false`` in
``signoff/htt.toml``), as a release of over 10,000 cells leaves them out: they run flat on one
core, and on the first full pass their well and latch-up parts had not finished after four
hours and 45 minutes. The command prints this on every run. The extra rules' minimum-area part
was run by hand on the third pass's GDS, which this run rebuilt unchanged, and found nothing
(``flow_8_third_pass.rst``), and the kit's whole deck was run by hand on this run's GDS (below).

Times on 15 cores, with other runs beside it: 98 minutes in all. Synthesis to routing 47
minutes (global routing 12, detailed routing 28), ECO 1 (it only reported: the change was
switched off at this commit), finish 8, views 2; the sign-off command and the own checks 40
(the DRC deck, 32 minutes, was the command's longest check).

Verdict
-------

``SIGNOFF FAIL htt (not signed off): 24 passed; failed: drc, record; open: slack, clocks,
electrical``. The two failures are stale pending rows, not findings: ``nothing fails under the
pending row htt:drc`` and ``... htt:record``. Both rows are removed since.

Passed: ``design``, ``size``, ``bench`` (16 of 16), ``coverage``, ``mutants``, ``gatesim`` (24 of
24), ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``,
``routing`` (0 router violations, 0 opens, 0 shorts), ``antenna`` (0 nets), ``parasitics``,
``corners``, ``power``, ``ir``, ``lvs`` (26 of 26: 697,388 instances, 43,982 nets and 47 ports
compared), ``sdc``, ``constrained``, ``exceptions``, ``goals``.

DRC: the deck ran 591 KLayout rules and the density rules and found 0 violations
(``drc_violations`` 0). It noted 906 markers inside the kit's pad cells, where the bond pad meets
its I/O cell (Pad.fR on Metal2 to TopMetal2), as not counted. The GDS holds every shape and cell
of the database.

The kit's whole deck, extra rules included, by hand
---------------------------------------------------

The kit's own ``run_drc.py`` was run on the GDS that this run checked (the command's
``drc/checked.gds``), in deep mode, split over six processes, without the density rules (which
the command ran): ``run_drc.py --path=checked.gds --topcell=htt_chip --run_mode=deep --mp=6
--no_density``. Its 37 rule tables, among them ``nwell``, ``latchup``, ``metaln`` (minimum area)
and ``pad``, finished in 15 minutes. All but one found no marker; ``pad`` found the 906 Pad.fR
markers that the command notes inside the kit's pad cells (548 on Metal2, 98 on TopMetal2 and
65 on each of Metal3 to TopMetal1). A last pass of the deck over its geometry rules, which the
``offgrid`` and ``angle`` tables had already covered with no marker, was still running when
this was written.

Worst path of each mode
-----------------------

===============  ====================  =================================================================
mode, corner     slack                 path
===============  ====================  =================================================================
func, slow       setup -1.573 ns       ``u_core.u_buffer.g_ram[0].read_data_q[26]_reg/Q`` to
                 (96 of 16,042         ``u_core.u_corridor.threshold_1_q[4]_reg/D``, through ``sg13g2_buf_1``
                 endpoints, 49.3 ns)   repair buffers driving 286 and 212 fF
func, slow       hold -0.248 ns        ``u_core.u_buffer.g_ram[0].u_sram.din[4]_reg/Q`` to the buffer
                 (4 endpoints)         macro's ``A_DIN[4]`` (hold time 0.61 ns; macro clock 0.42 ns later
                                       than the register's)
func, typical    hold -0.190 ns        the same path; setup +3.14 ns
func, fast       hold -0.147 ns        the same path (12 endpoints); setup +4.67 ns
shift, slow      hold -0.081 ns        ``rx_b[0]`` to ``u_core.u_buffer.g_ram[0].u_sram.din[0]_reg/D``
                 (3 endpoints)         (scan data in); setup +0.26 ns, ``rst_n`` to a bank's BIST gate
shift, fast      hold -0.001 ns        ``u_core.u_frame.processed_q[1]_reg/Q`` to
                                       ``u_core.u_regs.g_row[42].word_a_q[21]_reg/SCD``
bist             as ``func``           setup -1.573 ns (93 endpoints), hold -0.248 ns
===============  ====================  =================================================================

Output setup and hold, recovery and removal pass in every mode and corner (output hold
+0.09 ns at fast on ``tx_frame``).

Other open items
----------------

``clocks`` (18 of 21): clock-pin slew 218 ps at typical (limit 150 ps) on 53 of 6,722 pins, the
transmit registers behind their ``sg13g2_buf_4`` leaf buffers. Port skew passes in every mode
(0.18 ns at slow in ``func``, 0.91 ns of 1.2 ns in ``shift``).

``electrical`` (7 of 28): at slow 516 pins over the slew limit (worst 5.79 ns on the corridor
filter's clock-gate scan enables), 40 over capacitance (worst 439 fF on buffer 0's
``bist_addr_q[6]``); one BIST enable pin of buffer 2 at 0.407 ns against 0.38 ns at fast; in
``shift`` 72 fanout misses (worst 53 loads) on the scan enable's tree.

Power and drop
--------------

Virus power at typical 217.1 mW (macros 90.7, pads 77.5, clock 22.5, registers 10.7, logic
15.7); static drop fed from the placed pads, VDD 1.55% (18.5 mV at ``clkbuf_5_12_0_clk``, 1565,
1591 um) and VSS 1.10% (13.2 mV), limit 1.6%: the same layout and figures as the third pass
(``ir_vdd_third_pass.png``).

Own checks
----------

``make signoff-checks`` (the recipe's last step; it failed on one check):

==============  ======  ==================================================================
check           result  figure
==============  ======  ==================================================================
scan_shift      PASS    1,681, 1,681, 1,680 and 1,680 flops in 4 chains, both patterns
clock_tree      FAIL    insertion delay / skew at slow: func 3.065 / 0.446 ns, shift 3.707 /
                        1.087 ns, bist as func; typical shift 2.414 / 0.732 ns; fast shift
                        1.652 / 0.515 ns (limits 3.5 and 0.6 ns). Func and bist pass at
                        every corner.
tm2_spacing     PASS    0 TM2.bR violations
ir_map          PASS    VDD 18.55 mV (1.55%), VSS 13.22 mV (1.10%)
reset_xcheck    PASS    8,856 cycles, none with an unknown output
utilization     PASS    53.0%
==============  ======  ==================================================================

The clock report read one SPEF, the slow view's (flow extraction with the platform's rules),
at all three corners. In ``shift`` the SPI domain's registers take ``rx_clk`` through the clock
mux below the SPI tree, after the mux's input has come down the ``rx_clk`` tree: they are the
latest sinks (3.71 ns) and set the skew.

Record
------

``--record`` wrote the run's 17 main figures to ``runs/signoff.csv`` (committed as written),
among them ``setup_slack_ns`` -1.573, ``hold_slack_ns`` -0.247, ``power_mw`` 217.1,
``wire_length_um`` 4,644,507, ``cell_area_um2`` 904,081, ``synth_cells`` 30,122 and
``die_area_um2`` 10,799,915.
