Polish round with hold cells at their loads on the sixth pass's final database, judged by sign-off
==================================================================================================

The sixth pass's final database (``signoff_8_sixth_pass.rst``) was taken as the ECO's starting
database in a clean clone of commit ``87f1ad4``, and the ECO ran its polish round alone on it
(``ECO_ROUNDS=0 ECO_UPSIZE=0 ECO_POLISH=1 ECO_SKEW=0``, 4 threads, 45 minutes;
``flow_12_sixth_pass_eco.rst``). The stage's rule of that commit dropped the round (setup
+0.05 ns against +0.11 ns); its database (``eco_1.odb``) was copied in as ``final.odb`` and the
finish and view stages ran on it through ``flow/stage.sh`` with the Makefile's commands, then
``signoff run signoff/htt.toml -j 10 --record --out build/signoff/full`` and ``make
signoff-checks``. Commit ``8aba793`` keeps such a round, so a clean checkout of it runs this
round after the upsizing round and keeps it where setup stays met; that clean checkout was not
run. This is a trial, not a full pass.

Time: the round 45 minutes (20:29 to 21:14 UTC), finish and views about 10, the sign-off
command 26 (to 21:51), the own checks about 6.

Verdict
-------

``SIGNOFF FAIL htt (not signed off): 26 passed; failed: slack; open: electrical``.

* ``slack``: every item passes, 60 of 61, and the check fails on its 61st item alone, the
  command's rule that a pending row with nothing failing under it must go: "nothing fails under
  the pending row htt:slack: remove the row". Setup: +0.046 ns at slow in ``func`` and
  ``bist`` (``u_core.count[21]_reg`` to ``u_core.track_status[22]_reg``), +0.460 ns at slow in
  ``shift``, +3.90 ns at typical, +4.67 ns at fast. Hold: +0.069 ns at fast, +0.141 ns at
  typical, +0.186 ns at slow.
* ``electrical`` is open on 1 slew pin at slow in every mode: bank 0's ``B_DIN[19]``,
  0.5954 ns against 0.5952 ns. No capacitance or fanout pin is over.
* Passed with these figures: ``routing`` (0 violations, 0 opens of 43,910 signal nets, 0
  shorts), ``antenna`` (0 nets), ``lvs`` (693,179 instances, 44,206 nets and 47 ports
  compared), ``drc`` (0 markers), ``gatesim`` (24 of 24), ``clocks`` (clock-pin slew
  85.3 ps at typical; port skew 0.278 of 0.5 ns at slow in ``func``, 0.279 of 1.2 ns in
  ``shift``), ``power`` 218.5 mW at typical, ``ir`` VDD 1.528% (18.3 mV) and VSS 1.241%
  (14.9 mV), and every other check as on the sixth pass. Die 10,799,915 um2, core
  6,201,463 um2.

Own checks
----------

All pass: ``scan_shift`` (4 chains of 1,698, 1,698, 1,697 and 1,697 flops), ``clock_tree``
(slow 3.157 / 0.552 ns in ``func``, ``shift`` and ``bist``; typical 1.982 / 0.353 ns; fast
1.310 / 0.243 ns), ``tm2_spacing`` (0 TM2.bR violations), ``ir_map`` (VDD 18.33 mV, 1.53%;
VSS 14.89 mV, 1.24%), ``reset_xcheck`` (8,856 cycles, none with an unknown output),
``utilization`` (52.9%).

After this run the pending rows for slack and the own clock report are removed, since nothing
fails under them here; the sixth pass, whose figures they held, is recorded in
``signoff_8_sixth_pass.rst``. The layout picture ``layout_routed.png`` and ``signoff.csv`` are
from this run.
