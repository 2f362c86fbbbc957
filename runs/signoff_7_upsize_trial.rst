Fifth pass's final database with the ECO's upsizing round (``4aa5010``), judged by sign-off
=========================================================================================

The fifth full pass's final database (``signoff_6_clean_checkout.rst``, round 1 of its ECO)
was copied into a clean clone of commit ``4aa5010`` as the ECO's starting database, and the
ECO script ran there with only its upsizing round (``ECO_ROUNDS=0 ECO_POLISH=0 ECO_UPSIZE=1``, 4
threads; ``flow_11_eco_steps.rst``). The other stage outputs of the fifth pass were copied
beside it, and the finish and view stages ran on the result through ``flow/stage.sh`` with the
Makefile's commands, then ``signoff run signoff/htt.toml -j 8 --record --out
build/signoff/full`` and ``make signoff-checks``. The first attempt at the slow view stopped
in reading the SDC (``STA-0340``, with no message) and passed unchanged when run again. A clean
checkout of ``4aa5010`` runs the polish round after the upsizing round, which this run did not;
this is a trial, not a full pass.

Time: the round about 50 minutes (14:24 to 15:15 UTC), finish and views 16, the sign-off
command about 30, the own checks 5 (to 16:08 UTC).

Verdict
-------

``SIGNOFF OPEN htt (not signed off): 26 passed; open: slack, electrical``, the same checks as
the fifth pass. Against that pass:

* ``slack``: setup at slow in ``func`` and ``bist`` -0.150 ns on 16 endpoints (1.034 ns in
  all), from -0.448 ns on 22 (2.262 ns): only ``u_core.u_peak.count_first_reg`` to
  ``u_core.track_status[16..31]`` miss; the corridor's ``step_1_q`` and ``threshold_1_q`` meet.
  Hold is met: +0.076 ns at slow, +0.117 ns at typical, +0.042 ns at fast.
* ``electrical``: at slow 4 slew pins (the buffer macros' ``A_BIST_EN``, worst 1.321 ns against
  1.0 ns) and 4 capacitance pins (worst ``g_ram[0].read_data_q[24]_reg/Q`` 316.6 fF against
  300 fF); none at typical or fast, where the fifth pass had 2 and 1.
* Passed with these figures: ``routing`` (0 violations, 0 opens of 43,837 signal nets, 0
  shorts), ``antenna`` (0 nets), ``lvs`` (693,483 instances, 44,133 nets and 47 ports
  compared), ``drc`` (0 markers from 591 rules and density), ``gatesim`` (24 of 24),
  ``clocks`` (clock-pin slew 83.95 ps at typical; port skew 0.273 of 0.5 ns at slow in
  ``func``, 0.326 of 1.2 ns in ``shift``), ``power`` 218.4 mW, ``ir`` VDD 1.527% (18.3 mV)
  and VSS 1.245%, and every other check as on the fifth pass.

Own checks
----------

``scan_shift`` PASS (4 chains of 1,698, 1,698, 1,697 and 1,697 flops), ``clock_tree`` FAIL
(slow: ``func`` and ``bist`` 3.157 / 0.571 ns, within both limits; ``shift`` 3.214 / 0.628 ns,
the SPI output register latest; typical and fast within both), ``tm2_spacing`` PASS,
``ir_map`` PASS (VDD 18.32 mV, 1.53%; VSS 14.94 mV, 1.24%), ``reset_xcheck`` PASS (8,856
cycles), ``utilization`` PASS (52.9%).

``runs/signoff.csv`` and the layout picture stay those of the fifth pass.
