Trials 19 and 20: ECO rounds that route the changed nets alone
================================================================

Every ECO round up to here routed the whole chip again. Trials 16 to 18 lost 0.07 to 0.21 ns
of setup in every polish round that rerouted a few dozen nets; this record finds the cause,
changes the ECO so that a round's detailed routing routes the changed nets alone, and runs the
ECO again on the trunk's Metal5 routing (trial 16's route guides).

Finding
-------

A net-by-net comparison (wire length and pins of every signal net, read with the odb Python
module) of trial 18's round-2 database against its round-3 database, whose round changed the
pins of 70 nets, found the wires of 19,861 nets changed; against the polish stage's round,
which changed the pins of 61 nets, 19,938. The worst path's first net,
``u_core.count[21]``, whose pins did not change, went from 433.4 to 436.8 um (round 3); the
path's launch clock arrived 0.034 ns later. The router's log agrees: the first iteration of
every round read about 33,000 violations, as a routing from scratch does, and took 7 to 8
minutes on 8 threads.

Cause
-----

The router keeps the wires of routed nets and routes the rest when it finds routing in the
database (its incremental mode): on trial 16's final database, read in a fresh session and
routed again with no change, the first iteration read 8 violations in 41 s. Each test below
ran on that database (``/var/cache`` scripts, not part of the flow), with the first iteration
alone unless stated:

=====================================================  ===============================
sequence before ``detailed_route``                      first iteration
=====================================================  ===============================
none                                                   8 violations, 41 s
incremental global routing start and end               8 violations
the same, fillers taken out and put back               8 violations
``pin_access``, then as above                          11,538 at half way (every net)
two nets' wires taken off (then all iterations)        215; 0 after the fifth iteration
two more nets, second routing in the same session      142; 5 after the second (stopped)
=====================================================  ===============================

The ECO checked pin access with ``pin_access`` in its own session (``fix_pin_access``) before
each round's routing, and that made the router route every net. The check now runs in a
session of its own on a copy of the database (``flow/access.tcl``).

With that change alone, the first round stopped on two scan inputs without access point
(DRT-1231, ``u_core.bist_fail_addr[7]_reg/SCD`` and ``u_core.u_peak.entry_table[1154]_reg/SCD``),
in the ECO and again in a fresh session on the round's database written just before routing.
Both pins are on new nets from hold repair, and those nets had wires: of the 1,673 nets whose
pins, cell positions, orientations or cell sizes differ from the routed database, 1,558 had
wires before detailed routing, although the round had taken them off. The global router's
antenna repair, which runs between, reads a database with wires as detailed routing (its
warning GRT-0121) and leaves wires on those nets; the router kept them as routed. Taking those
wires off once more in that session's database, the round routed clean: first iteration 9,690
violations, then 1,215, 890, 2 and 0 after the fifth, in 292 s with pin access.

Change
------

On the branch ``trial-19-incremental-eco`` (from ``041c4f5``; commits ``311166a`` to ``b86b2e2``):

* ``flow/access.tcl``: the pin access check in a session of its own; ``fix_pin_access`` in
  ``flow/eco.tcl`` writes the database and asks it.
* After the antenna repair ahead of routing, the wires of every net whose pins changed come off
  again (the same rule as before it, so nets that took a diode count too). A resized cell now
  counts as a changed pin (``net_pins`` holds the cell's master).
* Should the router still stop on a pin without access point, the wires of the signal nets on
  that cell come off and it runs again, up to ten times, and then every net is routed again
  after ``pin_access`` in the session, as before. (A first form of this retry, without the
  change above, ran five times on changing pins and the router's violation counts rose to
  208,357 and 324,430: the router does not recover well from such a stop.)
* ``flow/grt.tcl`` as in trial 16 (the trunk's route guides on).

Trial 20 (branch ``trial-20-incremental-margin``, ``8cafe04``) adds a setup margin of 0.15 ns
in place of 0.05 ns in the ECO's repair. Both branches empty ``signoff/pending`` for their
sign-off runs, since the trunk check passes on trial 16's routing.

Runs
----

Two clones under ``/var/cache`` on 15 cores (worktrees of the branches), from 17:46 UTC on
2026-12-27, side by side. Each build folder was seeded with trial 18's stages up to detailed
routing (trial 16's, byte for byte, and the stitch stage's ``scan_chains.rpt``); their input
hashes matched, so ``stage.sh`` ran nothing before the ECO.

The ECO's own timing (every mode and corner in one session, slow capacitance scaled by 1.12;
skew at slow in ``func``):

=====================  ============  ==========  ==========  =============================
round                  open items    setup WNS   skew        kept
=====================  ============  ==========  ==========  =============================
routed (both)          1179          -1.95 ns    0.557 ns
trial 19, 1 full       13            -0.25 ns    0.541 ns    yes
trial 19, 2 upsizing   1             +0.24 ns    0.539 ns    yes
trial 19, 3 polish     0             +0.24 ns    0.539 ns    yes (final)
trial 20, 1 full       14            -0.09 ns    0.545 ns    yes
trial 20, 2 upsizing   0             +0.24 ns    0.544 ns    yes (final)
=====================  ============  ==========  ==========  =============================

Against trial 16 (full reroutes: 12 items and -0.53 ns after round 1, 5 items and +0.05 ns at
the end), round 1 left about as many items at less setup loss, round 2 changed 83 and 85 nets
(routed in minutes), and the polish round of trial 19 changed setup by less than 0.01 ns. The
ECO took 57 minutes (trial 19) and 44 minutes (trial 20), against 179 to 208 for trial 16's
and 18's on the same routing.

Sign-off
--------

Trial 20, finish and views, then ``signoff run signoff/htt.toml -j 8 --record --out
build/signoff/full`` (18:37 to 19:02 UTC)::

    SIGNOFF FAIL htt (not signed off): 25 passed; failed: routing, lvs, parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

Every failure is on two of the trunk's three nets:

* ``routing``: ``clk_trunk_2_24003`` open (``clk_trunk_2_24004/A`` does not reach
  ``clk_trunk_1_24003/X``), 2 Metal4 minimum-area markers on it at (1925.28, 1407.0) and
  (1925.28, 1412.04) um, and 2 Metal2 shorts between ``clk_trunk_0_24001`` and the ``rx_clk``
  pad cell at (319.96, 1360.82) um.
* ``lvs``: ``clk_trunk_2_24003`` in 2 pieces; ``parasitics``: that net has partial parasitics
  at every corner.

Everything else passed: ``electrical`` 28 of 28 (no slew, capacitance or fanout pin over in any
mode or corner), setup +0.241 ns, hold +0.062 ns, clock-pin slew 84.9 ps, power 218.11 mW, VDD
drop 1.527% and VSS 1.232%, DRC, antenna. Trial 19's sign-off run, stopped before its end, had
the same routing misses on the same two nets.

The trunk's wires changed in the ECO's first round, though no trunk net was changed: in
trial 19, ``clk_trunk_2_24003`` went from 777.8 um to 701.2 um, with Metal3 and Metal4 jogs
where it had run on Metal5, and ``clk_trunk_0_24001`` kept its path but its Metal1 and Metal2
pin segments, written without the rule by the routing stage, came back with the non-default
rule (double width), which is the short with the pad. The likely cause, not traced in the
router's source: the router reads the kept wires and writes every net back when it ends, and
its repair reworks kept nets beside its markers; with the full reroutes before, it routed the
trunk itself each round. Setting the three nets' wires
to FIXED around each detailed routing (``9debe5a``, ``1ee1841``, reverted) left the first
round's result unchanged: the same 701.2 um, so the router did not hold them.

Second runs
-----------

The branches now route the trunk's three nets again in every round, as the full reroutes did
(``02e62f1`` on trial 19's branch, ``6d6e04d`` on trial 20's), and both were started again from
the routed database at 20:01 UTC. Both ECOs gave the rounds of their first runs (trial 19: 13,
1 and 0 items, +0.24 ns, skew 0.539 ns, 57 minutes; trial 20: 14 and 0 items, +0.24 ns, skew
0.544 ns, 44 minutes). After round 1 the trunk's nets had 776.9, 772.2 and 138.1 um of wire, as
on trial 16's final database, and ``scripts/check_trunk.tcl`` passed on both round-1 databases
(1,620 of 1,683 um on Metal5).

Trial 20's sign-off run (20:53 to 21:21 UTC): ``SIGNOFF PASS htt: 28 passed``, and every own
check passed. It is the eighth pass (runs/signoff_12_eighth_pass.rst), and the committed flow of
``df5135b`` takes its ECO. Trial 19's sign-off run (setup margin 0.05 ns, three rounds; ended
21:36 UTC) also gave ``SIGNOFF PASS htt: 28 passed``: setup +0.244 ns, hold +0.080 ns, power
218.11 mW, VDD drop 1.527%; and every own check passed (trunk 1,620 of 1,683 um on Metal5, own
skew 0.563 ns at slow in ``shift``, 0.513 ns in ``func``). The committed flow keeps trial 20's
ECO (setup margin 0.15 ns), the run that was judged first; trial 19's is on its branch.
