Sixth pass: the ECO of ce6f631 on the routed database of a clean checkout, judged by sign-off
=============================================================================================

Run on 2026-12-26 in a clean clone of commit ``ce6f631`` with an empty build folder into which
the stage outputs through routing of the fifth full pass were copied. No commit after
``f738e53`` changes those stages' inputs, their content hashes matched, and a clean checkout of
``8fb700b`` run the same day made a ``route.odb`` identical byte for byte to the copied one
(MD5 compared); ``flow/stage.sh`` reported them up to date. From there the Makefile's commands
ran: ``make views`` (ECO, finish, views), ``signoff run signoff/htt.toml -j 8 --record --out
build/signoff/full`` and ``make signoff-checks``. The first run of the own checks failed in
``scan_shift`` and ``reset_xcheck`` because the copy had left out ``scan_chains.rpt`` (a file
of the stitch stage); with it copied from the same stage the checks ran again, and those are
the figures below. This is the same database that a clean checkout of ``ce6f631`` makes at a
fixed thread count, but that clean checkout was not run end to end.

Time: ECO 154 minutes (16:57 to 19:31 UTC, with a second ECO run beside it for part of the
time), finish 7.4 minutes, views 2.2, the sign-off command 29 minutes (to 20:09 UTC), the own
checks about 8 minutes. ECO rounds: ``flow_12_sixth_pass_eco.rst``.

Verdict
-------

``SIGNOFF OPEN htt (not signed off): 26 passed; open: slack, electrical``.

* Setup is met in every mode and corner for the first time: +0.109 ns at slow in ``func`` and
  ``bist`` (``u_core.count[21]_reg`` to ``u_core.track_status[22]_reg``), +0.386 ns at slow in
  ``shift``, +3.93 ns at typical, +4.56 ns at fast; the output paths +3.01 ns at slow.
* ``slack`` is open on hold at fast in ``func`` and ``bist``: -0.040 ns on 1 endpoint,
  ``u_core.u_buffer.g_ram[0].bist_addr_q[2]_reg`` to ``g_ram[1]``'s ``A_BIST_ADDR[2]``. Hold at
  typical +0.004 ns (the same path), at slow +0.060 ns; ``shift`` +0.044 ns at fast.
* ``electrical`` is open on 4 slew pins at slow in every mode (the three buffer macros'
  ``A_BIST_EN``, 1.386, 1.351 and 1.337 ns against 1.0 ns, and ``g_ram[1]``'s ``A_BIST_ADDR[7]``,
  0.597 ns against 0.595 ns) and 1 capacitance pin in ``shift``
  (``fanout23563/X``, 349.6 fF at slow and 315.4 fF at typical against 300 fF). Fanout is met.
* Passed with these figures: ``routing`` (0 violations, 0 opens of 43,873 signal nets, 0
  shorts), ``antenna`` (0 nets), ``lvs`` (693,364 instances, 44,169 nets and 47 ports
  compared), ``drc`` (0 markers from 591 rules and density), ``gatesim`` (24 of 24),
  ``clocks`` (clock-pin slew 83.95 ps at typical; port skew 0.289 of 0.5 ns at slow in
  ``func``, 0.320 of 1.2 ns in ``shift``), ``power`` 218.5 mW at typical, ``ir`` VDD 1.528%
  (18.3 mV) and VSS 1.248% (15 mV), ``macros``, ``grid``, ``rtl``, ``mutants``, ``bench``,
  ``coverage`` and the rest as on the fifth pass. Die 10,799,915 um2, core 6,201,463 um2.

Own checks
----------

``scan_shift`` PASS (4 chains of 1,698, 1,698, 1,697 and 1,697 flops), ``clock_tree`` FAIL
(slow: 3.213 / 0.610 ns in ``func``, ``shift`` and ``bist``, the latest sinks the peak
finder's entry-table registers behind their gate copies, the earliest the buffer's ``din``
registers at 2.603 ns; the SPI output register is no longer among the five latest sinks in
``shift``; typical 2.019 / 0.392 ns and fast 1.344 / 0.278 ns, within both limits),
``tm2_spacing`` PASS (0 TM2.bR violations), ``ir_map`` PASS (VDD 18.34 mV, 1.53%; VSS
14.97 mV, 1.25%), ``reset_xcheck`` PASS (8,856 cycles, none with an unknown output),
``utilization`` PASS (52.9%).

Against the fifth pass (``signoff_6_clean_checkout.rst``): setup from -0.448 ns to +0.109 ns;
hold from +0.008 ns to -0.040 ns at fast; slew and capacitance from 2 and 7 pins at slow (and 2
and 1 capacitance pins at typical and fast) to 4 and 1 at slow and 1 at typical; the own skew
from 0.546 / 0.624 ns (``func`` / ``shift``) to 0.610 ns in all three modes. The layout picture
``layout_routed.png`` and ``signoff.csv`` are from this run.
