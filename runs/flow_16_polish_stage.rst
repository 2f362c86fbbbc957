Trial 18: the trunk on Metal5 with polish rounds that upsize, and a polish stage
================================================================================

The flow of the branch ``trial-18-polish-stage`` (its commit messages call this run the eighth
pass) from global routing on: the trunk's route guides on (``flow/grt.tcl`` as in trial 16),
the ECO's polish rounds upsizing a driver before buffering it (``runs/flow_15_polish_upsize.rst``),
and, from commit ``9a7e027``, a polish stage after the ECO (``flow/polish.sh``,
``flow/polish.tcl``) that runs the ECO script's polish round for pins over their own limits
alone, whose database the finish, the views and the sign-off read (``polish.odb``).

Run
---

A clone under ``/var/cache`` on 15 cores, from 10:33 UTC on 2026-12-27, its build folder seeded
with trial 16's stages up to detailed routing (and the stitch stage's ``scan_chains.rpt``).
``flow/grt.tcl`` of the branch is trial 16's byte for byte, so every input hash matched and
``stage.sh`` ran nothing before the ECO. The ECO took 208 minutes, beside trial 17 and its
diagnostic sessions; the polish stage 54 minutes (commit ``9a7e027``; the clone was brought to
it while the ECO ran, which reads none of the files that it changed).

ECO
---

The ECO's own timing (every mode and corner in one session, slow capacitance scaled by 1.12);
"skew" is its reading at slow in ``func``:

=============  ==============  ==========  ============  ==========  ===============
round          open items      setup WNS   hold WNS      skew        kept
=============  ==============  ==========  ============  ==========  ===============
routed         1179            -1.95 ns    -0.11 ns      0.557 ns
1 full         12              -0.53 ns    +0.07 ns      0.568 ns    yes
2 upsizing     5               +0.05 ns    +0.07 ns      0.604 ns    yes (final)
3 polish       4               -0.02 ns    +0.06 ns      0.585 ns    no (setup)
=============  ==============  ==========  ============  ==========  ===============

Rounds 1 and 2 repeated trial 16's: up to the third round the ECO log matched trial 16's line
for line but for the lines of run time and memory (2,701 lines), and the final database (round 2's) is identical byte for byte to trial
16's ``final.odb`` (MD5 compared). Round 3 made the changes that trial 17's first round made on
the same database read back from its file (the same five drivers upsized, the same two nets
buffered, 33 nets rerouted), but its routing and extraction came out otherwise: 4 open items
and -0.02 ns, against 2 and +0.06 ns in trial 17. The stage dropped it, and no polish round
follows a dropped one. So one ECO round with the same changes gives different routed results
when it runs on the database held in memory and on the same database read from its file;
the cause was not traced (the global router's incremental state, which the earlier rounds of
the same session leave behind, is one candidate).

Polish stage
------------

On the ECO's final database (5 open items) the stage upsized the five drivers of
``runs/flow_15_polish_upsize.rst`` (four ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, one
``sg13g2_buf_2`` to ``sg13g2_buf_4``) and buffered no net; with hold repair, 28 nets were
rerouted, with 0 router markers and 0 antenna nets. It read 4 open items and -0.03 ns of setup
at slow in ``func`` and ``bist`` (skew 0.566 ns) and dropped the round, so ``polish.odb`` is the
ECO's final database unchanged, that is, trial 16's final database. The four items, read in
a diagnostic session on the round's database (slow, capacitance scaled by 1.12, the case
analysis lifted): setup missed in ``func`` and ``bist`` at slow, and two register outputs
that had been under their limit rose over it, ``u_core.u_buffer.g_ram[0].bist_addr_q[5]_reg/Q``
at 305.1 fF and ``u_core.u_peak.early_q[5]_reg/Q`` at 304.1 fF (limit 300 fF). The five pins
that the round upsized were all within their limits.

Verdict
-------

Finish and views ran on ``polish.odb`` (trial 16's final database), then ``signoff run
signoff/htt.toml -j 8 --record --out build/signoff/full`` from 15:03 to 15:45 UTC, with the
branch's ``signoff/pending`` empty, to try its renamed inputs end to end::

    SIGNOFF FAIL htt (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The same verdict and figures as trial 16's: ``electrical`` failed at slow in every mode on
1 slew pin (``A_BIST_ADDR[7]`` of buffer memory 1, 0.6285 ns against 0.5952 ns) and 4
capacitance pins (worst ``u_core.u_regs.request_data[20]_reg/Q`` 315.4 fF against 300 fF);
setup +0.054 ns, hold +0.067 ns, power 218.4 mW, DRC and LVS passed. ``make
signoff-checks`` then passed all seven own checks (0 failed): ``clock_trunk`` 1,620 of 1,683 um
on Metal5, own skew 0.575 ns at slow, ``tm2_spacing`` 0 violations, ``ir_map`` VDD 1.53%, scan
shift of 4 chains, the reset X check (8,856 cycles), utilization 52.9%.

Outcome
-------

Neither the upsizing polish round inside the ECO nor the polish stage kept a round: each
lost 0.07 to 0.08 ns of setup at slow from +0.05 ns (their worst paths were not read) and left
4 items. The five pins that the trunk's routing leaves are 1 to 6% over their limits, and the
worst setup path has +0.05 ns: a change that reroutes a few dozen nets has moved both by more
than that margin in every round tried (trials 16, 17 and 18). The branch is not merged; the committed flow stays that of the seventh
pass, signed off with the trunk partly on Metal3.

Not tried
---------

* A capacitance margin in the ECO's upsizing round (register outputs over about 90% of their
  limit taking the next size there, before the polish rounds), so that the polish rounds start
  with fewer pins near a limit.
* A wider setup margin in the ECO's repair (``eco_setup_margin``, 0.05 ns), so that the
  worst path keeps more than the 0.07 to 0.21 ns that a polish round's rerouting has cost.
