Trial 17: polish rounds that upsize a driver before buffering it
================================================================

Trial 16 (``runs/flow_14_trunk_metal5.rst``) routed the ``rx_clk`` trunk on Metal5, but its
ECO ended on the upsizing round's database with five pins over their limits at slow: four
register outputs (``sg13g2_sdfrbpq_1``, limit 300 fF) and one macro input. Its polish round
buffered the drivers of those nets, read -0.08 ns of setup and was dropped. This trial reads
why, changes the polish round, and runs it on the same database.

The five pins
-------------

A diagnostic session on trial 16's round-2 database (every mode and corner, its extraction
scaled by 1.12 at slow, the case analysis lifted, as the ECO times) read:

* ``u_core.u_regs.request_data[20]_reg/Q``: 315.4 fF (limit 300), an ``sg13g2_sdfrbpq_1``
  with 7 loads;
* ``u_core.u_buffer.g_ram[0].bist_addr_q[6]_reg/Q``: 310.1 fF, an ``sg13g2_sdfrbpq_1`` 880 um
  from its load;
* ``u_core.track_status[1]_reg/Q``: 306.2 fF, an ``sg13g2_sdfrbpq_1`` with 6 loads;
* ``u_core.track_status[2]_reg/Q``: 302.9 fF, an ``sg13g2_sdfrbpq_1`` with 5 loads and 13
  antenna diodes;
* ``u_core.u_buffer.g_ram[1].u_sram.u_macro/A_BIST_ADDR[7]``: 0.6285 ns (limit 0.5952), behind
  an ``sg13g2_buf_2`` on 0.117 pF.

The sign-off command read 1 slew and 4 capacitance pins there, with the same worst figures.
Each driver has a size twice as strong in the kit (``sg13g2_sdfrbpq_2``, whose output limit is
600 fF, and ``sg13g2_buf_4``), which adds no stage to the paths through it. In trial 16's
polish round the worst path from ``u_core.count[21]_reg`` to ``u_core.track_status[22]_reg``
read -0.078 ns, where it had read +0.105 ns on the round-2 database: its launch clock arrived
0.034 ns later, and the wires of ``u_core.count[21]`` and of a buffer after it carried 11 and
29 fF more, from the rerouted nets beside them. The round had added or resized no cell on
that path.

Change
------

On the branch ``trial-18-polish-stage`` (commit ``4d730d6``), ``flow/eco.tcl``: in the polish
round (``buffer_weak_drivers`` with ``upsize`` set), a net over a limit whose driver has a size
twice as strong that the ECO may use (``upsize_driver``) gets that size; only the other nets
get a driver buffer as before. The full and upsizing rounds are unchanged.

Run
---

The polish rounds of the changed script (a copy whose main part reads trial 16's round-2
database and its extraction, with two polish rounds and no others) on 15 cores from
10:32 UTC on 2026-12-27, beside the ECO of trial 18:

=============  ==============  ==========  ============  ==========  ===============
round          open items      setup WNS   hold WNS      skew        kept
=============  ==============  ==========  ============  ==========  ===============
start          5               +0.05 ns    +0.07 ns      0.604 ns
1 polish       2               +0.06 ns    +0.06 ns      0.601 ns    yes
2 polish       1               +0.05 ns    +0.07 ns      0.583 ns    yes (final)
=============  ==============  ==========  ============  ==========  ===============

Round 1 upsized the five drivers above and buffered two other nets whose drivers it could not
upsize (``u_core.g_bank[3].u_bank.u_bist_gate.enable``, 8 loads, and ``net21415``, 2 loads);
33 nets were rerouted, with 0 router markers and 0 antenna nets. The five pins closed, but two register or gate outputs near
their limits rose over it (``place19739/X``, an ``sg13g2_buf_1``, at 301.5 fF and
``_30689_/Y``, an ``sg13g2_inv_1``, at 301.4 fF). Round 2 upsized three drivers
(``sg13g2_nor4_1``, ``sg13g2_inv_1`` and the ``sg13g2_a21oi_1`` on bank 0's ``B_DIN[19]``,
then at 0.5944 ns) and buffered two nets (an ``sg13g2_buf_1`` has no size the ECO may use,
since it bars ``sg13g2_buf_2``); 29 nets were rerouted. It left one pin,
``u_core.u_buffer.g_ram[0].bist_addr_q[2]_reg/Q`` at 305.9 fF, under its limit before and
pushed over by the rerouting beside it.

A third round
-------------

A first form of a polish stage (commit ``c1e8a4a`` on the same branch: ``flow/polish.sh``
running ``flow/eco.tcl`` with two polish rounds and no others) ran on that final database,
from 12:49 UTC, 65 minutes beside other runs. Its round upsized
``bist_addr_q[2]_reg`` to ``sg13g2_sdfrbpq_2``, and a second net that the ECO's driver step took
in (under its margins: the design-wide 2.0 ns slew limit, or the case analysis lifted; which
one was not read) had its single load buffer moved next to its driver; with 3 hold buffers,
13 nets were rerouted. It read 5 open
items and -0.16 ns of setup and was dropped. The worst path was again from
``u_core.count[21]_reg`` to ``u_core.track_status[22]_reg``: launch clock 2.921 ns, and 130,
28 and 237 fF on the three nets that had read 118, 24 and 214 fF on trial 16's round-2
database. The path's cells and sizes are those of the round-2 database, and
``u_core.count[21]_reg`` sits 160 um from ``bist_addr_q[2]_reg`` on another clock leaf net;
which change set off the loss was not traced.

Outcome
-------

Upsizing mends these pins without adding a stage, but each round's rerouting can push a
neighbour over a limit or move the worst setup path by 0.1 to 0.2 ns, and the one path with
+0.05 ns of margin (``count[21]`` to ``track_status[22]``) decides whether a round is kept. The
branch's last form (commit ``9a7e027``) makes the polish stage after the ECO
(``flow/polish.sh``, ``flow/polish.tcl``) the ECO script's polish round for pins over their own
limits alone, so that it changes as few nets as it can. Trial 18
(``runs/flow_16_polish_stage.rst``) ran that flow from global routing on.
