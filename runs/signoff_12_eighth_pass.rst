Eighth pass: the trunk on Metal5, ECO rounds that route the changed nets alone
================================================================================

The second run of trial 20 (runs/flow_17_incremental_eco.rst): the branch
``trial-20-incremental-margin`` at ``6d6e04d``, in a worktree under ``/var/cache`` on 15 cores,
from 20:01 UTC on 2026-12-27, beside the second run of trial 19. Its build folder was seeded with
trial 18's stages up to detailed routing (trial 16's, byte for byte, with the stitch stage's
``scan_chains.rpt``); their input hashes matched, so ``stage.sh`` ran the ECO, finish, views,
and then the sign-off command and the own checks. It is not a clean checkout.

The committed flow of ``df5135b`` takes ``flow/eco.tcl``, ``flow/access.tcl`` and the
``Makefile`` from that branch commit unchanged. Its ``flow/grt.tcl`` is main's with
``trunk_guides`` set to 1 and a changed comment, where the branch had trial 16's copy without
the switch: the global-route stage, run again from the committed file on the seventh pass's
tree database, wrote a ``grt.odb`` identical byte for byte (MD5) to the one that this pass
routed, so the detailed routing and ECO stages that follow read the same inputs: the ECO
stage's input hash, computed as ``flow/stage.sh`` does on the files of ``df5135b`` and that
routed database, equals the one that this pass's ECO stage recorded (``c15d0483...``).

Time
----

The ECO 44 minutes (2,644 s), finish 7, views 2, the sign-off command 27 (20:53 to 21:21 UTC,
beside trial 19's ECO and sign-off run), the own checks about 7. The seeded stages took, in
trial 16's run: global routing 6.6 minutes, detailed routing 43.8.

ECO
---

The ECO's own timing (every mode and corner in one session, slow capacitance scaled by 1.12);
skew at slow in ``func``:

=============  ============  ==========  ==========  ===============
round          open items    setup WNS   skew        kept
=============  ============  ==========  ==========  ===============
routed         1179          -1.95 ns    0.557 ns
1 full         14            -0.09 ns    0.545 ns    yes
2 upsizing     0             +0.24 ns    0.544 ns    yes (final)
=============  ============  ==========  ==========  ===============

Round 1 put in 109 driver buffers (12 macro inputs over 0.565 ns among their nets), 104 macro
buffers and 316 hold delay cells (40 moved to their loads), changed 1,674 nets and routed them
with the trunk's three nets; antenna repair put in 153 diodes before routing and 21 after.
Round 2 upsized 7 cells on the paths of 4 failing endpoints, buffered 1 slow output and 10 nets
over a limit, put in 27 hold delay cells, and changed 85 nets. Router markers 0 after each.
The trunk's nets after round 1: 776.9, 772.2 and 138.1 um, as on trial 16's final database.

Verdict
-------

``signoff run signoff/htt.toml -j 8 --record --out build/signoff/full``, with
``signoff/pending`` empty::

    SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

* Setup +0.243 ns at slow in ``func`` and ``bist`` (``u_core.u_peak.count_first_reg`` to
  ``u_core.track_status[22]_reg``), +0.753 ns at slow in ``shift``, +4.007 ns at typical,
  +4.70 ns at fast (+4.563 ns on the output paths, ``tx_data[2]``). Hold +0.062 ns at fast in ``func`` and ``bist`` (buffer memory 0's
  ``bist_addr_q[5]`` to buffer memory 1's ``A_BIST_ADDR[5]``), +0.081 ns at fast in ``shift``,
  +0.134 ns at typical, +0.125 ns at slow. 75,783 endpoints timed, 18 exceptions.
* ``electrical`` 28 of 28: no slew, capacitance or fanout pin over in any mode or corner.
* ``clocks``: clock-pin slew 84.9 ps at typical (limit 150 ps), port skew 0.296 ns.
* ``routing`` 6 of 6 (0 router violations, no open, no short), ``parasitics`` 3 of 3,
  ``antenna`` passed, ``drc`` 0 markers (the kit's extra rules not run in a design of over
  10,000 cells; 906 Pad.fR markers inside the kit's pad cells not counted), ``lvs`` 26 of 26.
* ``power`` 218.11 mW at typical under the power virus (macros 90.7, pads 77.5, clock 23.6,
  logic 15.3, registers 11.0 mW); ``ir`` VDD 1.527% (18.3 mV) and VSS 1.232% (14.8 mV) against
  1.6%.
* ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``coverage`` (99.4% of lines, 97.8% of branches),
  ``mutants`` (90% and 80%), ``equiv``, ``rtl``, ``structure``, ``crossings``, ``sdc``,
  ``exceptions``, ``constrained``, ``corners``, ``macros``, ``grid``, ``placement`` and
  ``goals`` pass.
* Die 10,799,915 um2 (3829.92 x 2819.88 um), core 6,201,463 um2 (3049.44 x 2033.64 um);
  44,136 placed cells, 4,519,583 um of wire.

Own checks
----------

``SIGNOFF_RUN=build/signoff/full make signoff-checks`` after the sign-off run: 0 failed.

* ``scan_shift``: 4 chains of 1,698, 1,698, 1,697 and 1,697 flops shift both patterns on the
  final netlist.
* ``clock_tree``: insertion delay / skew at slow 3.140 / 0.518 ns in ``func`` and ``bist``,
  3.195 / 0.572 ns in ``shift``; typical 1.978 / 0.332 ns (``shift`` 2.007 / 0.361 ns); fast
  1.318 / 0.231 ns (``shift`` 1.323 / 0.235 ns); limits 3.5 and 0.6 ns.
* ``clock_trunk``: PASS, 1,620 of 1,683 um on Metal5 over the 3 trunk nets.
* ``tm2_spacing``: 0 TM2.bR violations.
* ``ir_map``: VDD 18.32 mV (1.53%), VSS 14.78 mV (1.23%); the worst VDD spots lie 30 to 57 um
  from banks 1, 6 and 7, as on the earlier passes (no grid change since the first full pass).
* ``reset_xcheck``: 8,856 cycles, none with an unknown output.
* ``utilization``: 52.9%.

The layout picture ``layout_routed.png``, the IR maps ``ir_vdd.png`` and ``ir_vss.png`` and
``signoff.csv`` in this folder are from this pass.
