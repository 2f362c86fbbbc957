Seventh full pass: a clean checkout of ce9556b to GDS and the full sign-off
===========================================================================

``make signoff`` ran in a fresh clone under ``/var/cache`` with an empty build folder, on 15
cores, from 22:06 UTC on 2026-12-26. The clone was made of ``f8ee66e`` and brought forward to
``21c7e8e`` and then ``ce9556b`` (``git pull``) while synthesis and global routing ran, before the
ECO stage began; those commits change ``flow/eco.tcl`` alone, which no stage before the ECO
reads, so every stage ran the scripts of ``ce9556b``. The routed database came out identical byte
for byte to the sixth pass's and to the clean checkout of ``8fb700b`` (MD5 compared). The
committed flow of ``d1af868`` is that of ``ce9556b`` again (``ea4d4f0`` reverted).

Time
----

Synthesis to global routing 11 minutes, detailed routing 36, the ECO 265 (its four rounds ran
beside two or three other ECO trials and a CI run, with the load average up to 20 on 15
cores), finish 9, the three views 3, the sign-off command about 46 (beside a second sign-off run), the own checks about 7:
377.5 minutes in all (``make signoff`` exited 2, from the sign-off command's verdict below).

ECO
---

The ECO's own timing (every mode and corner in one session, slow capacitance scaled by 1.12);
"skew" is its reading at slow in ``func``:

=============  ==============  ==========  ============  ==========  ===============
round          open items      setup WNS   hold WNS      skew        kept
=============  ==============  ==========  ============  ==========  ===============
routed         1139            -2.04 ns    -0.12 ns      0.574 ns
1 full         23              -0.50 ns    +0.02 ns      0.565 ns    yes
2 upsizing     6               -0.10 ns    0.00 ns       0.572 ns    yes
3 polish       1               +0.13 ns    +0.03 ns      0.575 ns    yes
4 polish       0               +0.17 ns    +0.07 ns      0.570 ns    yes (final)
=============  ==============  ==========  ============  ==========  ===============

Round 1 put in 107 driver buffers (11 macro inputs over 0.565 ns among their nets), 104 macro
buffers and 332 hold delay cells (44 of them moved to their loads). Round 2 upsized 14 cells on
the paths of 42 failing endpoints, buffered 3 slow outputs and 26 nets over a limit, and left
-0.10 ns from ``u_core.u_peak.early_q[5]_reg`` (an ``sg13g2_sdfrbpq_1`` on 0.318 pF, 1.72 ns)
to ``u_core.track_status[22]_reg``. Round 3 buffered that register's net with 6 others and left
one capacitance pin (``u_core.track_status[2]_reg/Q``, 317.9 fF against 300 fF in a diagnostic
session at slow in ``bist``); round 4, the second polish round that ``ce9556b`` allows, buffered
it with 5 other nets, and hold repair put in 17 delay cells.

Verdict
-------

First run, from ``make signoff`` (``signoff run signoff/htt.toml -j 8 --record --out
build/signoff/full``): ``SIGNOFF FAIL htt (not signed off): 27 passed; failed: electrical``.
``electrical`` passed every item of every mode and corner (no slew, capacitance or fanout pin
over) and failed only on the command's rule against a pending row with nothing under it:
"nothing fails under the pending row htt:electrical: remove the row". Commit ``a195068`` removes
that row, leaving ``signoff/pending`` empty.

Second run, on the same build in a clone of ``a195068`` (``signoff run signoff/htt.toml -j 8
--record --out build/signoff/full2``, 36 minutes, 03:48 to 04:24 UTC on 2026-12-27):

    SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures of the second run (the first gave the same):

* Setup: +0.171 ns at slow in ``func`` and ``bist``, +0.334 ns at slow in ``shift``,
  +3.95 ns at typical, +4.56 ns at fast. Hold: +0.068 ns at fast in ``func`` and ``bist``,
  +0.076 ns at fast in ``shift``, +0.132 ns at typical, +0.169 ns at slow. 76,054 endpoints
  timed, 18 exceptions.
* ``electrical``: no slew, capacitance or fanout pin over in any mode or corner (the 19 pad
  pins that face the board are held to their delay tables' range, as the command notes).
* ``clocks``: clock-pin slew 84.7 ps at typical (limit 150 ps), port skew 0.278 ns.
* ``routing`` 6 of 6, ``antenna`` passed, ``drc`` 0 markers (the kit's extra rules not run in a
  design of over 10,000 cells; 906 Pad.fR markers inside the kit's pad cells not counted),
  ``lvs`` 26 of 26.
* ``power`` 218.45 mW at typical under the power virus (macros 90.7, pads 77.5, clock 23.8,
  logic 15.5, registers 11.0 mW); ``ir`` VDD 1.527% (18.33 mV) against 1.6%.
* ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``coverage``, ``mutants``, ``equiv``, ``rtl``,
  ``structure``, ``crossings``, ``sdc``, ``exceptions``, ``constrained``, ``corners``,
  ``macros``, ``grid``, ``placement`` and ``goals`` pass.
* Die 10,799,915 um2 (3829.92 x 2819.88 um), core 6,201,463 um2 (3049.44 x 2033.64 um);
  45,385 placed cells, 4,523,271 um of wire.

The layout picture ``layout_routed.png``, the IR maps ``ir_vdd.png`` and ``ir_vss.png`` and
``signoff.csv`` are from this build and the second run. The hottest VDD point is 18.33 mV at
(1236.5, 1546.0) um, 57 um from bank 1, as on the earlier passes; the grid is unchanged since the
first full pass.

Own checks
----------

``make signoff-checks`` on the first run: all pass. ``scan_shift`` (4 chains of 1,698, 1,698,
1,697 and 1,697 flops), ``clock_tree`` (insertion delay / skew: slow 3.163 / 0.543 ns in
``func`` and ``bist``, 3.167 / 0.547 ns in ``shift``; typical 1.989 / 0.347 ns; fast
1.325 / 0.246 ns; limits 3.5 and 0.6 ns), ``tm2_spacing`` (0 TM2.bR violations), ``ir_map``
(VDD 18.33 mV, 1.53%; VSS 14.91 mV, 1.24%), ``reset_xcheck`` (8,856 cycles, none with an
unknown output), ``utilization`` (52.9%).
