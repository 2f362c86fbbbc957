Polish round with the macro-input slew margin on the sixth pass's final database, judged by sign-off
===================================================================================================

Trial 12 of ``flow_13_polish_margins.rst``: in a clean clone of commit ``21c7e8e``, with the
stage outputs through routing copied in and the sixth pass's final database
(``signoff_8_sixth_pass.rst``) as ``route.odb``, the ECO ran its polish round alone
(``ECO_ROUNDS=0 ECO_UPSIZE=0 ECO_POLISH=1 ECO_SKEW=0``, 4 threads) and kept it; the finish and
view stages ran through ``flow/stage.sh`` with the Makefile's commands, then ``signoff run
signoff/htt.toml -j 6 --record --out build/signoff/full`` and ``make signoff-checks``. This is a
trial, not a full pass: no clean checkout runs this sequence of databases.

Time: the round 47 minutes (22:08 to 22:54 UTC on 2026-12-26), finish and views 11, the
sign-off command 49 (to 23:54, beside a clean ``make signoff`` and another ECO run), the own
checks 8.

Verdict
-------

``SIGNOFF OPEN htt (not signed off): 27 passed; open: electrical``.

* ``electrical`` is open on 1 capacitance pin at slow in ``func``, ``shift`` and ``bist``:
  ``u_core.u_buffer.g_ram[0].read_data_q[24]_reg/Q``, 316.9 fF against 300 fF. No slew pin is
  over: bank 0's ``B_DIN[19]``, open on the trial of ``signoff_9_polish_trial.rst``, is closed.
* ``slack`` passes, 60 of 60 items. Setup: +0.084 ns at slow in ``func`` and ``bist``,
  +0.464 ns at slow in ``shift``, +3.92 ns at typical, +4.56 ns at fast. Hold: +0.029 ns at
  fast in ``func`` and ``bist``, +0.051 ns at fast in ``shift``, +0.073 ns at typical,
  +0.110 ns at slow.
* Passed with these figures: ``routing`` (6 of 6), ``antenna``, ``lvs`` (26 of 26), ``drc``
  (0 markers; the kit's extra rules not run, and 906 Pad.fR markers inside the kit's pad cells
  not counted), ``gatesim`` (24 of 24), ``clocks`` (clock-pin slew 88.2 ps at typical, port
  skew 0.310 ns), ``power`` 218.5 mW at typical, ``ir`` VDD 1.528% (18.34 mV), and every other
  check as on the sixth pass. Die 10,799,915 um2, core 6,201,463 um2.

Own checks
----------

All pass: ``scan_shift`` (4 chains of 1,698, 1,698, 1,697 and 1,697 flops), ``clock_tree``
(slow 3.205 / 0.595 ns in ``func``, ``shift`` and ``bist``, 0.005 ns under the 0.6 ns limit;
typical 2.013 / 0.381 ns; fast 1.355 / 0.286 ns), ``tm2_spacing`` (0 TM2.bR violations),
``ir_map`` (VDD 18.34 mV, 1.53%; VSS 14.88 mV, 1.24%), ``reset_xcheck`` (8,856 cycles, none with
an unknown output), ``utilization`` (52.9%).
