ECO of the sixth pass: driver buffers on failing paths, the SPI output register's clock, a stop in hold repair
==============================================================================================================

Three runs of the ECO stage on 2026-12-26, all on the same routed database: every stage through
routing is that of the fifth full pass (commit ``f738e53``), since no later commit changes
their inputs, and the clean checkout of ``8fb700b`` made a ``route.odb`` identical byte for byte
to the fifth pass's (MD5 compared). Timing below is the ECO's own (every mode and corner in one
session, slow capacitance scaled by 1.12); "skew" is its reading at slow in ``func``.

Clean checkout of 8fb700b: the stage stopped
--------------------------------------------

``make signoff`` from a clean clone of ``8fb700b`` (rounds: full, upsizing, polish) ran to the
ECO stage in 53 minutes. Its full round gave what the fifth pass's gave (12 open items, setup
-0.45 ns, skew 0.574 ns). In the upsizing round, hold repair stopped OpenROAD::

    [ERROR DRT-0073] No access point for eco_driver_buffer_221/A (sg13g2_buf_8).
    terminate called after throwing an instance of 'std::runtime_error'

Hold repair's incremental global routing asks the detailed router for the pin access of new
cells; this driver buffer still sat on top of its driver, unlegalized, and the error is thrown
in a worker thread, so neither the stage nor its ``catch`` around detailed routing can keep the
run going. The run ended there, with no GDS and no sign-off run. Commit ``38fbb3e`` legalizes
the round's new and moved cells and gives every pin an access point before each round's hold
repair (``repair_hold``). That form ran once, in the skew round below, without a stop; no full
round or clean checkout has run it.

Commit ce6f631 on the routed database (the sixth pass)
------------------------------------------------------

Commits ``19631f9`` and ``ce6f631`` change three things:

* the upsizing round puts a driver buffer in front of the loads of every slow output (over
  0.8 ns) of a core cell other than a buffer on a failing path; the trial of ``4aa5010`` had
  left -0.150 ns behind an ``sg13g2_a21oi_2`` on 0.31 pF whose four loads sat 440 um away;
* the SPI output register's clock inverter goes on the SPI clock mux's own net, ahead of the SPI
  tree's first buffer (0.16 ns at slow), since that register was the latest sink in ``shift``;
* the SPI clock mux's input net is chosen to centre the SPI registers and that register in the
  window of the other sinks (in this run it chose the same level-5 net as before).

A loading test on the fifth pass's final database, before the run, showed the mux input
moving and four slow outputs buffered. Run with the Makefile's commands (``make views``, then
the sign-off command and ``make signoff-checks``) in a clone of ``ce6f631``, with the stage
outputs through routing copied from the fifth pass; the ECO stage took 154 minutes:

=============  ==============  ==========  ============  ==========  ===============
round          open items      setup WNS   hold WNS      skew        kept
=============  ==============  ==========  ============  ==========  ===============
routed         1139            -2.04 ns                  0.574 ns
1 full         22              -0.54 ns    -0.08 (fast)  0.622 ns    yes
2 upsizing     7               +0.11 ns    -0.04 (fast)  0.640 ns    yes (final)
3 polish       6               -0.91 ns    +0.07 (fast)  0.606 ns    no (setup)
=============  ==============  ==========  ============  ==========  ===============

The full round differs from the fifth pass's (12 items, -0.45 ns): the SPI changes move the
timing of the SPI paths, setup repair chose other cells, and the rerouting lengthened a few
clock nets: the peak finder's entry-table registers behind ``g_entry[16]``'s gate copy, the
latest sinks, went from 3.309 ns of clock arrival (fifth pass, round 1) to 3.357 ns after this
run's round 1 and 3.373 ns after its round 2, where ``clknet_6_28`` reads 0.21 pF against
0.18 pF (diagnostic sessions at slow in ``func`` on both extractions).
The upsizing round resized 15 cells on the paths of 14 failing endpoints, buffered three slow
outputs, put 21 driver buffers on nets over their limits and met setup. The polish round put in
4 driver buffers and 33 hold buffers; its legalization moved one cell by 203.9 um, and setup
fell to -0.91 ns, so the stage kept round 2. Compared cell by cell with round 2's database, no
cell that was there before moved by more than 20 um, while two of the new hold delay cells
(``hold25827``, ``hold25822``) sit 439 and 320 um from a pin of their nets. The sign-off run of this database is
``signoff_8_sixth_pass.rst``.

Skew round alone on the sixth pass's final database (38fbb3e)
-------------------------------------------------------------

With the skew round on (target 0.58 ns), the ECO ran alone on the sixth pass's final database
(``ECO_ROUNDS=0 ECO_UPSIZE=0 ECO_POLISH=0 ECO_SKEW=1``, 45 minutes): it lifted 32 registers below
2.793 ns by a buffer stage on 8 nets (none held back by its setup room), took the skew to
0.561 ns and left 9 open items at -0.86 ns of setup, so the stage dropped it. Read in a
diagnostic session at slow in ``func`` on that round's extraction, the worst path runs from
``u_core.u_buffer.g_ram[0].u_sram.din[23]_reg`` to ``u_core.u_vote.azimuth_q[20]_reg``
through a hold delay cell ``hold25826`` (``sg13g2_dlygate4sd3_1``) on 0.21 pF (1.84 ns) and an
``sg13g2_nor4_2`` on 0.15 pF (1.66 ns); this round's legalization, too, moved a cell by
203.9 um. The polish round's loss was not traced path by path. Commit after ``38fbb3e`` turns
the skew round off again. The run's finish stage was stopped, since its final database was the
one it started from.

What this points at: hold repair places delay cells by its own estimate, and the legalization
after it, with every other cell locked, can carry a cell a long way from its net; a round that
runs hold repair on a crowded routed database loses setup that way. Bounding the legalizer's
displacement, or checking setup after legalization and before routing, is the next step; it was
not tried.

Polish round with the hold delay cells moved to their loads (87f1ad4)
---------------------------------------------------------------------

Reading of the two trials above: hold repair times the nets of its new delay cells by wire load
(the ECO logs ``EST-0027``), so a delay cell put in at the driver end of a long net looks
harmless and then drives the whole wire once routed. Commit ``87f1ad4`` moves each new delay
cell farther than 50 um from the centre of its loads to that centre, before the round's
legalization. The polish round alone on the sixth pass's final database (``ECO_ROUNDS=0
ECO_UPSIZE=0 ECO_POLISH=1 ECO_SKEW=0``, 45 minutes) put in 4 driver buffers (among them the
buffer macros' ``A_BIST_EN`` net), moved 2 delay cells, rerouted 72 nets with 0 router markers
and 0 antenna nets, and gave in the ECO's timing:

==============================  ==================  ==================
                                before              after the round
==============================  ==================  ==================
open items (ECO's count)        7                   1
setup WNS at slow               +0.11 ns            +0.05 ns
hold WNS at fast                -0.04 ns            +0.07 ns
skew, ECO's timing              0.640 ns            0.580 ns
==============================  ==================  ==================

The one item left in the ECO's report is bank 0's ``B_DIN[19]`` slew, 0.60 ns against its
limit of 0.595 ns. The stage dropped the round by its rule that setup may not fall by more than
0.01 ns; commit ``8aba793`` lets a round through whose setup stays met. The round's database was
then taken as the final database for the finish, view and sign-off stages
(``signoff_9_polish_trial.rst`` where it ran).
