Fourth pass, ECO onward rerun at ``b096fe5``
============================================

The build of the fourth full pass (``signoff_4_clean_checkout.rst``) was copied up to the routed
database into a clean clone of commit ``b096fe5``, whose only flow change is that the ECO's
driver buffers take the antenna diodes along with the loads. ``make views`` found every stage
up to detailed routing up to date by the content of its inputs and ran the ECO, finish and
views; then ``signoff run signoff/htt.toml -j 8 --record --out build/signoff/full`` and
``make signoff-checks`` ran on the result. A clean checkout of ``b096fe5`` rebuilds the same
stages before the ECO, since their inputs are the same.

Time: ECO 110 minutes (beside a sign-off run for its first half), finish and views 10, the
sign-off command 33, the own checks 4 (07:20 to 09:58 UTC).

ECO
---

Round 1 matched the fourth pass's round 1 but for a few nets (38 open items in the ECO's own
count against 42, setup -0.36 ns against -0.35 ns). The polish round buffered 17 nets (3
buffers moved to their drivers, 14 added, among them the peak finder's list-entry gate enables
of ``g_list[1].g_entry[28]`` and ``g_entry[3]`` with their 4 diodes each), repaired hold, and
rerouted 74 nets with 0 router markers and 0 antenna nets. It left 10 open items at setup
-0.33 ns (TNS -0.84 ns) with hold met, and the stage kept it.

Verdict
-------

``SIGNOFF OPEN htt (not signed off): 26 passed; open: slack, electrical``. Every check reached
a verdict; the two open checks fail only on items under their pending rows. Passed as on the
fourth pass, with these figures: ``clocks`` (clock-pin slew 106.9 ps at typical, none over;
port skew 0.206 ns at slow in ``func``, 0.533 of 1.2 ns in ``shift``), ``routing`` (0
violations, 0 opens of 44,436 signal nets, 0 shorts), ``lvs`` (26 of 26: 691,538 instances,
44,779 nets and 47 ports compared), ``drc`` (591 rules and density, 0 markers; Pad.fR inside
the kit's pads noted, extra rules left out), ``power`` 221.2 mW, ``ir`` VDD 1.584% (19.0 mV)
and VSS 1.161% (13.9 mV), ``gatesim`` 24 of 24, ``bench`` 16 of 16, ``mutants``,
``coverage``, ``equiv``, ``rtl``, ``crossings``.

``slack``: setup at slow in ``func`` and ``bist`` -0.332 ns on 5 of 16,381 endpoints (0.835 ns
in all): ``u_core.readout_list_reg`` to ``u_core.keep_reg`` -0.332 ns (the list compare),
``g_ram[0].u_sram.din[23]_reg`` to ``u_core.u_vote.azimuth_q[19]_reg`` -0.239 ns and
``[18]`` -0.108 ns, and the corridor's ``step_1_q[6]`` -0.105 ns and ``step_1_q[9]``
-0.051 ns behind the readout geometry multiplexer. The peak finder's gate enables, the worst
paths of the fourth pass, now meet. Hold is met: +0.116 ns at slow, +0.063 ns at typical,
+0.030 ns at fast (``g_ram[2]``'s ``A_WEN``); in ``shift`` +0.139, +0.120 and +0.078 ns.
Output hold +0.113 ns at fast (``tx_data[5]``).

``electrical``: at slow 5 pins over the slew limit (worst 2.69 ns at ``fanout25325/A`` against
2.507 ns) and 3 over capacitance (worst 345.5 fF at ``place21022/X``); 1 capacitance pin at
typical (312 fF, ``place21022/X``); none at fast; fanout met.

Own checks
----------

``make signoff-checks``: ``scan_shift`` PASS (4 chains of 1,690, 1,689, 1,689 and 1,689 flops),
``clock_tree`` FAIL (slow: ``func`` and ``bist`` 3.316 / 0.651 ns, ``shift`` 3.461 / 0.795 ns;
skew over 0.6 ns, insertion within 3.5 ns; typical and fast within both), ``tm2_spacing`` PASS
(0 TM2.bR violations), ``ir_map`` PASS (VDD 19.01 mV, 1.58%; VSS 13.93 mV, 1.16%),
``reset_xcheck`` PASS (8,856 cycles, none with an unknown output), ``utilization`` as on the
fourth pass (the stages before the ECO are the same).

The run's ``--record`` wrote ``runs/signoff.csv``, committed with this record, and
``runs/layout_routed.png`` is this run's ``build/flow/final.png``.
