Fifth pass: the corridor's match registers, the fixed outline and three ECO steps
=================================================================================

Changes made after the fourth pass (2026-12-26), each on a figure of the sign-off run of the
fourth pass's routed database with the ECO of ``b096fe5`` (``signoff_5_eco_rerun.rst``).
Timing is the ECO's own on its extraction at each corner's capacitance, at slow in ``func``,
unless the sign-off command or the own clock report is named.

What the reports asked for
--------------------------

* Setup at slow, ``u_core.readout_list_reg`` to ``u_core.keep_reg``, -0.332 ns (sign-off
  ``timing/func/slow_1p08V_125C/setup.rpt``): the list select's fanout tree (1.7 ns of
  ``sg13g2_buf_2`` and ``_4``), the compare of the 32 entries, and then 2.7 ns in the 32-way OR
  of their matches and the threshold term (``_45021_`` to ``_45027_``, an ``sg13g2_nand4_1`` at
  0.71 ns of slew among them).
* Setup at slow, ``u_core.u_buffer.g_ram[0].u_sram.din[23]_reg`` to
  ``u_core.u_vote.azimuth_q[19]_reg``, -0.239 ns: the word register drives the three buffer
  macros' data inputs and the vote unit's multiplier through one buffer (``place23039``), and
  the hold repair put an ``sg13g2_dlygate4sd3_1`` (0.62 ns) between the register and that
  buffer, in front of both.
* Slew at slow, ``fanout25325/A`` 2.69 ns and ``wire25345/A`` 2.52 ns against 2.507 ns: two
  table-row clock-gate enables (``u_core.u_regs.g_row[38].u_gate_a.enable`` and ``[44]``), each
  an ``sg13g2_o21ai_1`` on 460 um of wire to one buffer. After the ECO's first round they read
  2.31 and 2.48 ns, under the limit, so the polish round left them; its rerouting took them over.
* The own clock report at slow in ``func``: skew 0.651 ns (limit 0.6 ns), from 2.665 ns (bank
  2's registers) to 3.316 ns (the peak finder's entry-table registers). 538 of 6,688 sinks lay
  below 2.766 ns; 125 lay above 3.2 ns, every one of them behind the fourth copy of an entry's
  clock gate and its leaf buffer, all under one repeater (``wire25176``, 0.37 ns with its wire).

The changes
-----------

* RTL (``f738e53``): the corridor filter's stage 4 registers the 32 list matches, the nonzero
  flag and the threshold flag (34 registers in place of the one decision register) and forms
  the keep decision after them in the same cycle, so the ports see the same cycles (latency
  4,105). The bench (16 of 16), coverage and mutants passed on it
  (``signoff run --only lock,design,rtl,bench,coverage,mutants``; ``rtl`` failed there since the
  build was of the older RTL, as the command says for a changed RTL).
* Floorplan (``f738e53``): the core is held at the outline of the freeze, 3049.44 x 2033.64 um
  (``core_outline``); the floorplan stage fails if that is off the site and row grid or too
  small. The fifth pass's floorplan gave that core and a die of 3829.92 x 2819.88 um
  (10,799,915 um2) at 52.0% utilization by the synthesized cells with their scan twins.
* ECO driver buffers (``9f88095``): nets over 2.0 ns of slew at slow get a driver buffer too,
  not only those over the 2.507 ns limit. On the extracted first round of the ECO of
  ``b096fe5`` the step found 60 nets where it had found 17.
* ECO macro inputs (``d237bb6``): before hold repair, the macro inputs short of the hold margin
  on a net that also feeds logic move, macro by macro, behind a new ``sg13g2_buf_4`` beside the
  macro, with the antenna diodes within 20 um of them, so that hold delay lands in front of the
  macro alone. On the fourth pass's routed database (extracted, before the ECO) 123 nets held
  such inputs, 84 of them shared with logic, and the step added 85 buffers (a diagnostic
  session, no routing).
* ECO skew round (``d237bb6``, ``9110969``; off, ``eco_skew 0``): after the other rounds, the
  registers whose clock arrives more than 0.55 ns before the latest sink get a buffer stage in
  front of their clock pins where the paths that they launch have room for it, and hold is
  repaired. The round is kept only if the skew falls, open items do not grow and setup does not
  get worse.

Trial of the skew round
-----------------------

The first form of the round (commit ``d237bb6``: transmit registers left out, one stage, 0.25 ns
of room asked) ran alone (``ECO_ROUNDS=0 ECO_POLISH=0 ECO_SKEW=1``) on the final database of
the ECO of ``b096fe5`` as its starting point, beside the fifth pass, in about 60 minutes:

==============================  ==================  ==================
                                before              after the round
==============================  ==================  ==================
open items (ECO's count)        10                  8
setup WNS / TNS at slow         -0.33 / -0.84 ns    -0.33 / -0.77 ns
hold WNS at slow / fast         +0.12 / +0.03 ns    +0.15 / +0.08 ns
skew, ECO's timing              0.684 ns            0.632 ns
own report, slow ``func``       0.651 ns            0.602 ns
==============================  ==================  ==================

It lifted 633 registers on 111 clock nets by one ``sg13g2_buf_8`` stage and held one by its
setup room, with 0 router markers and 0 antenna nets. After it the earliest sinks were the
transmit registers (2.718 ns in the own report, left out by that form) and the held
register (2.717 ns), and the latest still the entry-table registers (3.319 ns).

Two later forms were tried on the same database:

* Commit ``9110969`` moved the ``tx_clk`` pad with the transmit registers on their net, gave a
  net two stages where one left it below the floor, and asked 0.2 ns of room. It selected 646
  pins on 113 nets (3 with two stages), and OpenSTA stopped in the hold repair after the change
  (an assertion in ``RequiredVisitor``, signal 6). The generated ``tx_clk`` is defined at the
  pad's port, so the pad's move is the likely cause; the run does not tell the two changes apart.
* Commit ``6edb47d`` left the transmit registers and the pad as before and kept the two stages
  and the 0.2 ns of room. It lifted 633 pins on 111 nets (3 with two stages) and read 14 open
  items, setup -0.40 ns (TNS -0.84 ns) and skew 0.649 ns in the stage's timing, so the stage
  dropped the round and kept its starting database.

Commit ``a9e95a4`` returns the round to the form of ``d237bb6``. The round stays off
(``eco_skew 0``) until a full pass has judged it; on its own it would leave the skew at the own
report's limit, since the transmit registers stay where they are. It does not reach the skew in
``shift``, where the SPI output register's active edge is the slower fall of ``rx_clk``.

Trial of the upsizing round
---------------------------

The fifth pass's ECO kept round 1 at -0.45 ns, with the corridor's ``step_1_q`` paths behind six
``sg13g2_buf_1`` of the placement stage's fanout tree (``runs/signoff_6_clean_checkout.rst``).
Commit ``18fec14`` adds an upsizing round after the full round: on the failing setup paths at
slow, ``sg13g2_buf_1`` and ``_2`` become ``sg13g2_buf_4``, and other cells over 0.3 ns of
output slew take the next size; setup and hold repair follow. It ran alone
(``ECO_ROUNDS=0 ECO_POLISH=0 ECO_UPSIZE=1``) on the fifth pass's final database, in about 45
minutes:

==============================  ==================  ==================
                                before              after the round
==============================  ==================  ==================
open items (ECO's count)        12                  15
setup WNS / TNS at slow         -0.45 / -2.28 ns    -0.16 / -0.90 ns
hold WNS at slow / fast         +0.06 / +0.01 ns    +0.15 / +0.04 ns
skew, ECO's timing              0.574 ns            0.606 ns
==============================  ==================  ==================

It upsized 18 cells on the paths of 44 failing endpoints and rerouted 97 nets with 0 router
markers and 0 antenna nets. Setup improved by 0.29 ns, but the larger input pins put three more
nets over their slew or capacitance limits, so the count of open items rose from 12 to 15 and
the stage's rule (fewer or equal open items, setup no worse, no antenna miss) dropped the round.
No sign-off run judged it.

Commit ``4aa5010`` puts the driver buffers of the polish round (nets over their limits or over
2.0 ns of slew) into the upsizing round, after its setup repair. Run alone the same way on the
same database, in about 50 minutes:

==============================  ==================  ==================
                                before              after the round
==============================  ==================  ==================
open items (ECO's count)        12                  10
setup WNS / TNS at slow         -0.45 / -2.28 ns    -0.15 / -1.02 ns
hold WNS at slow / fast         +0.06 / +0.01 ns    +0.08 / +0.04 ns
skew, ECO's timing              0.574 ns            0.599 ns
==============================  ==================  ==================

It upsized the same 18 cells, put driver buffers on 20 nets (2 moved, 18 added), rerouted 139
nets with 0 router markers and 0 antenna nets, and the stage kept it. Read in a diagnostic
session at slow in ``func`` on its extraction, the corridor's ``step_1_q`` and
``threshold_1_q`` paths then meet, and the 16 failing endpoints are ``track_status[16..31]``
from ``u_core.u_peak.count_first_reg`` (-0.150 ns), through an ``sg13g2_a21oi_2`` on 0.31 pF
(1.56 ns, 2.04 ns of slew), with the capture clock 0.40 ns earlier than the launch clock. The round is on in
``flow/eco.tcl`` after the full round and before the polish round, so a clean checkout runs it
in the place where this trial ran it; the trial ran without the polish round after it.
