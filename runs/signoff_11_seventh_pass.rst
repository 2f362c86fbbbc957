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
cores), finish 9, the three views 3, the sign-off command SIGNOFF_TIME, the own checks CHECKS_TIME:
TOTAL_TIME in all.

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

VERDICT_TEXT

Own checks
----------

CHECKS_TEXT
