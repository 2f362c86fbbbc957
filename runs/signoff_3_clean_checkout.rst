Third full pass: ``make signoff`` of ``b85404a`` from a clean checkout
=====================================================================

``make signoff`` was run from a clean clone of commit ``b85404a`` (the ECO of ``6913c1a``, RTL of
``c21f42a``), with the sign-off command at version 1.6d, 8 threads for detailed routing and
``-j 8`` for the command. It rebuilt every stage from synthesis to the filled GDS and the
hand-off views, ran ``signoff run signoff/htt.toml -j 8 --record --out build/signoff/full`` in
``func``, ``shift`` and ``bist`` at slow, typical and fast, and then the project's own checks.

Time: 137 minutes in all (21:49 to 00:07). Flow 97 minutes: synthesis to placement 2.5, resize
1.5, tree and clock tree 2.3, global routing 9.2, detailed routing 23.7, ECO 48.3, finish 7.4,
views 2; the sign-off command 35 minutes (its DRC deck 35 of them, run beside the rest), the own
checks 6.

The routed database and the ECO repeated the trial of ``6913c1a`` exactly (same figures to the
last digit), so the flow rebuilds its result from committed files.

Verdict
-------

``SIGNOFF OPEN htt (not signed off): 25 passed; open: slack, clocks, electrical``. Every check
reached a verdict; the three open checks fail only on items that stand in ``signoff/pending``
with their figures, so the verdict is OPEN and not FAIL.

Passed: ``design``, ``size`` (27,896 cells), ``bench`` (16 of 16), ``coverage``, ``mutants``,
``gatesim`` (24 of 24), ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``,
``macros``, ``grid``, ``routing`` (0 router violations, 0 opens of 44,096 nets, 0 shorts),
``antenna`` (0 nets), ``parasitics``, ``corners``, ``power``, ``ir``, ``drc`` (591 rules and
density, 0 markers; the kit pads' Pad.fR noted and not counted; extra rules left out),
``lvs`` (26 of 26: 695,081 instances, 44,372 nets and 47 ports compared), ``sdc``,
``constrained``, ``exceptions``, ``goals`` (500 words a kilocycle, latency 4,104 cycles).

Worst path of each mode
-----------------------

===============  ====================  =================================================================
mode, corner     slack                 path
===============  ====================  =================================================================
func, slow       setup -0.726 ns       ``u_core.readout_list_reg/Q`` to
                 (43 of 16,042         ``u_core.u_tx.second_half_q[14]_reg/D``, through the corridor
                 endpoints, 21.4 ns)   filter's keep decision and five ``sg13g2_buf_16`` to the
                                       transmit unit
func, slow       hold +0.092 ns        ``rx_b[4]`` to ``u_core.u_buffer.g_ram[0].u_sram.din[4]_reg/D``
func, typical    setup +3.34 ns,       hold on ``g_bank[3].read_data_q[19]`` to the bank's ``B_DIN[3]``
                 hold +0.056 ns
func, fast       setup +4.69 ns,       the same hold path
                 hold +0.021 ns
shift, slow      setup +1.18 ns,       ``rst_n`` to a table row's clock gate; hold ``rx_b[4]`` as in
                 hold +0.092 ns        ``func``
shift, fast      hold +0.027 ns        ``g_ram[0].expected_1_q[11]`` to ``fail_q`` (scan data)
bist             as ``func``           setup -0.726 ns (43 of 15,978 endpoints), hold met
===============  ====================  =================================================================

Output setup +2.69 ns and output hold +0.127 ns (fast), recovery and removal pass in every mode
and corner.

Other open items
----------------

``clocks`` (18 of 21): clock-pin slew 246 ps at typical (limit 150 ps) on 20 of 6,722 pins, the
far registers of table-row leaf nets whose ``sg13g2_buf_16`` drivers already meet the limit at
their outputs. Port skew passes (0.23 ns at slow in ``func``, 0.71 of 1.2 ns in ``shift``).

``electrical`` (13 of 28): at slow 69 pins over the slew limit (worst 3.30 ns at
``wire26114/A``, behind a row clock-gate enable's ``sg13g2_o21ai_1``) and 20 over capacitance
(worst 380 fF, ``request_data[12]``); 2 slew and 3 capacitance pins at typical, 1 capacitance
pin at fast; fanout met.

Power and drop
--------------

Virus power at typical 217.4 mW; static drop fed from the placed pads, VDD 1.546% (18.5 mV at
``clkbuf_5_12_0_clk``) and VSS 1.103% (13.2 mV), limit 1.6%.

Own checks
----------

``make signoff-checks`` (failed on one check):

==============  ======  ==================================================================
check           result  figure
==============  ======  ==================================================================
scan_shift      PASS    4 chains of 1,681, 1,681, 1,680 and 1,680 flops
clock_tree      FAIL    slow: ``func`` and ``bist`` 3.312 / 0.648 ns, ``shift`` 3.620 /
                        0.957 ns; typical ``shift`` skew 0.628 ns; all else within 3.5 /
                        0.6 ns
tm2_spacing     PASS    0 TM2.bR violations
ir_map          PASS    VDD 18.55 mV (1.55%), VSS 13.23 mV (1.10%)
reset_xcheck    PASS    8,856 cycles, none with an unknown output
utilization     PASS    53.0%
==============  ======  ==================================================================

The run's ``--record`` wrote ``runs/signoff.csv``, committed with this record; the file now
holds the figures of the later run of ``f9959ed`` (``flow_9_eco.rst``). The layout
picture ``runs/layout_routed.png`` is this run's ``build/flow/final.png``.
