ECO on the routed database
==========================

Trials of the ECO stage (``flow/eco.tcl``) on the third pass's routed database in the working
build (flow of ``fab80b2`` up to routing; it is the same database that the second full pass
rebuilt from a clean checkout). Timing is the ECO's own, on the extraction read back at each
corner's capacitance; on the routed database before any change it equals the sign-off
command's figures to the picosecond (-1.573 ns setup, -0.248 ns hold at slow).

Why the change had been switched off
------------------------------------

The first ECO (``flow_6_channels.rst``) extracted the routed wires in its own session, and the
detailed router then read the kept wires as 625,693 violations. Extraction reorders the wires
of the database it works on (a database written after it had also lost the router's
minimum-area patches). ``flow/extract.tcl`` now extracts in a session of its own, and the
stages that write a database read its SPEF. With that alone, the first trial's router
converged from 8,921 violations to 0 in four passes on the kept wires.

Why the flow's slack read better than sign-off's
------------------------------------------------

The flow's extraction of the third pass read -0.73 ns of setup where sign-off read -1.57 ns.
The sign-off command extracts with the kit's OpenRCX rules and the cut resistances of its drop
analysis, and scales the capacitance by 1.12 at slow and 0.88 at fast (its max and min RC;
the SPEF's ``C_UNIT``). The flow's rules were the platform's. The ECO now extracts as
sign-off does and reads the SPEF at each corner's scale; both read -1.573 ns on the same path.
The hand-off views and the own clock report take the same corner-scaled SPEFs.

Trials
------

===================================  ==============  ==============  ==============  =========
database (slow, ``func`` unless      setup WNS (ns)  setup TNS (ns)  hold WNS (ns)   open
named)                                                                               items
===================================  ==============  ==============  ==============  =========
routed (third pass)                  -1.570          -53.76          -0.250          845
                                                                     (fast -0.150,
                                                                     shift -0.080)
round 1, trial of ``d5d7219``        -1.760          -73.13          +0.080          363
                                     (shift -0.500)                  (fast +0.010)
round 1, clean checkout of           -1.930          -113.86         +0.140          350
``254fec7``                          (shift -0.840)                  (fast +0.030)
round 2, same run                    -5.940          -532.08         +0.090          276
                                     (shift +0.140)                  (fast +0.040)
===================================  ==============  ==============  ==============  =========

Open items are scenes with a setup or hold miss plus pins over a slew, capacitance or fanout
limit with every case analysis lifted. The trial's round 1 upsized 111 clock drivers, inserted
328 buffers in 308 nets for slew, capacitance and fanout (the scan enable's tree among them),
resized 50 cells and swapped pins on 56 for setup, inserted 72 hold buffers, and rerouted
1,076 nets with 43,488 cells locked; the router ended with 0 markers, and four rounds of
antenna repair took the 100 nets over the rule to none. Hold was met at every corner.

Setup got worse. The new buffers are timed by wire load until they are routed and extracted,
and repair chose ``sg13g2_buf_1`` and ``_2``: on the vote unit's row fanout and on the scan
enable's tree they came out at 1 to 1.9 ns of slew (``fanout27450``, 300 fF), which gave
-1.76 ns in ``func`` and -0.50 ns in ``shift`` (``scan_en`` to the SPI registers' scan enables).
Setup repair on the extracted wires could resize but not rebuffer (``RSZ-0075 makeBufferedNet
failed`` on every try), and stopped at -0.54 ns by its own estimate. The clock drivers had been
picked at slow (725 pins over 0.15 ns, against 53 over the limit at typical), and the skew at
slow rose from 0.54 to 0.71 ns.

Changes that followed, all in ``flow/eco.tcl``:

* the change runs in rounds (two), each on the previous round's extraction, so that the
  second repairs on routed new nets; the database with the fewest open items becomes
  ``final.odb``, and a round whose router stops or leaves markers is dropped;
* new buffers are ``sg13g2_buf_4`` or stronger;
* clock-pin slew is judged at typical, with 10 ps of margin (99 pins on the routed database);
* the SPI clock mux's ``rx_clk`` input moves up the tree (below);
* diodes go in ahead of detailed routing with a 30% ratio margin.

Test clock of the SPI domain
----------------------------

In ``shift`` the SPI registers take ``rx_clk`` through the clock mux, whose ``A1`` input hung on
the leaf net ``clknet_leaf_83_clk`` (2.57 ns at slow). With 0.72 ns from there to the SPI
registers they were the latest sinks, 3.71 ns against 3.07 ns for the rest, and the own clock
report's skew in ``shift`` was 1.09 ns. The ECO moves the input to the ancestor net whose arrival
plus those 0.72 ns comes nearest the other registers' mean, among nets with room for a load:
``clknet_5_24_0_clk``, which brings the SPI registers to 3.00 ns on the routed database.

The clean checkout of ``254fec7``
---------------------------------

``make signoff`` from a clean clone (started at ``06b6f05``; the clone was brought to
``254fec7`` while it routed, before its ECO stage began, and the two commits differ only in
``flow/eco.tcl``) ran both rounds. Round 1 moved the SPI clock mux's input (from
``clknet_leaf_83_clk`` to ``clknet_5_24_0_clk``), upsized 42 clock drivers (clock pins over
0.14 ns at typical; 13 drivers were already the strongest buffer), inserted 328 buffers for
slew, capacitance and fanout and 62 hold buffers, and rerouted 956 nets. Hold was met at every
corner (+0.14 ns at slow), but setup fell to -1.93 ns in ``func`` and -0.84 ns in ``shift``.
Round 2 inserted 176 more buffers and 17 hold buffers and rerouted 521 nets: hold stayed met
and ``shift`` setup recovered to +0.14 ns, but ``func`` setup fell to -5.94 ns (-532 ns in all),
and one net stayed over the antenna rule after five rounds of repair. The stage kept round 2,
since it counted open items alone (276 against 350 and 845).

The cause is in the buffers. With ``sg13g2_buf_1`` and ``_2`` barred, ``repair_design`` took
``sg13g2_dlygate4sd3_1``, a delay cell, as its smallest buffer for fanout: the worst path
(buffer 0's ``read_data_q[25]`` to the corridor filter's ``offset_1_q[6]``) runs through three of
them in a row (``fanout27826``, ``fanout27825``, ``fanout27814``, 2.0 to 2.4 ns each). Round 1's
worst path had one (``fanout27450``, 2.13 ns). The delay cells are now barred from everything
but hold repair, a round is kept only if it leaves no worse setup and no antenna miss as well as
fewer open items, and the stage runs one round.
