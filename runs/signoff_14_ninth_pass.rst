Ninth pass: antenna diodes on the nets into SRAM inputs (trial 21, c84f402)
============================================================================

What changed
------------

The router's antenna check, and the sign-off command's ``antenna`` check that reads it, leave
out a macro pin's own cumulative ratio, which the SRAM macros' LEFs give as
``ANTENNAMAXAREACAR``; a stricter copy of the kit's antenna deck flagged four SRAM input gates at
202.5 to 227.6 against 200 on the eighth pass's GDS (``drc_1_antenna_decks.rst``). Commit
``c84f402`` (branch ``trial-21-macro-diodes``, merged) adds a stage after the ECO,
``flow/diodes.tcl``: it reads the router's verbose antenna report of the ECO's result, adds each
SRAM input pin's own ratio from the LEF to the router's cumulative ratio on every layer that no
junction yet protects, and puts an ``sg13g2_antennanp`` beside each pin that comes within 10% of
the limit (180), outside the macro's edge, legalized with every other cell locked; only those
nets are routed again, with the trunk's three nets, as in an ECO round. The ECO now writes
``final_eco.odb`` and the new stage ``final.odb``; ``make`` runs it between ``eco`` and
``finish``.

The run
-------

The ninth pass ran on a copy of the build of the clean checkout of ``1e82c63``
(``signoff_13_clean_checkout.rst``), in the worktree of the branch, from 00:29:50 to 01:12:59 UTC
on 2026-12-28. Its stages up to the ECO were that build's, unchanged; the ECO's result was that
build's ``final.odb`` copied to ``final_eco.odb``, and its stage hash was computed by hand for
the changed ``flow/eco.tcl``, whose only change is the name of the file it writes (the formula of
``flow/stage.sh``, checked first against the stored hash of the unchanged script). ``make views``
then ran the diode stage (249 s), finish and the three views; then ``signoff run
signoff/htt.toml -j 8 --record --out build/signoff/full`` (00:42:37 to 01:07:51) and ``make
signoff-checks``. A clean checkout of ``c84f402`` then gave the same layout from an empty build
(below).

The diode stage judged 3,002 SRAM input pins and named 8, on 7 nets, with the router's ratio and
the pin's own on Metal3:

* bank 0's ``B_DIN[2]``: 196.13 + 15.47; ``B_DIN[30]``: 194.17 + 15.47.
* bank 1's ``B_ADDR[6]``: 154.72 + 72.51; bank 4's ``A_ADDR[6]``: 129.67 + 72.51.
* bank 2's ``A_ADDR[9]``: 112.13 + 69.61.
* buffer memories 1 and 2's ``A_BIST_ADDR[8]`` (one net): 190.66 + 9.20 and 190.61 + 9.20.
* buffer memory 1's ``A_ADDR[6]``: 170.21 + 55.44.

It placed 8 diodes, routed the 7 nets and the trunk's 3 again (the router's iterations read 324,
2, 2 and 0 violations) and left 0 router markers and 0 antenna nets. In its dry mode
(``DIODES_DRY``, which judges and changes nothing), a copy of the script that reads the stage's
output names 0 pins there, against 8 on the stage's input.

Verdict
-------

::

    SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

* Setup +0.243 ns at slow in ``func`` and ``bist`` (``u_core.u_peak.count_first_reg/Q`` to
  ``u_core.track_status[22]_reg/D``, +0.24338 against the eighth pass's +0.24325), +0.753 ns at
  slow in ``shift``, +4.007 ns at typical, +4.70 ns at fast (+4.563 ns on the output paths).
* Hold +0.062 ns at fast in ``func`` and ``bist`` (buffer memory 0's ``bist_addr_q[5]`` to buffer
  memory 1's ``A_BIST_ADDR[5]``), +0.081 ns at fast in ``shift``, +0.133 ns at typical (now on
  a diode's net, buffer memory 1's ``A_BIST_ADDR[8]``; +0.134 ns on the eighth pass), +0.125 ns
  at slow.
* ``electrical`` 28 of 28; clock-pin slew 84.867 ps; port skew 0.296 ns in ``shift``.
* ``routing`` 6 of 6 (0 of 43,814 signal nets open, 0 violations, 0 shorts); ``antenna`` 0 nets;
  ``drc`` 0 markers (591 KLayout rules and the density rules; the kit's extra rules not run);
  ``lvs`` 26 of 26.
* ``power`` 218.11 mW at typical; ``ir`` VDD 1.527% (18.3 mV), VSS 1.232% (14.8 mV).
* Die 10,799,915 um2 (3829.92 x 2819.88 um), core 6,201,463 um2 (3049.44 x 2033.64 um); 44,144
  placed cells (8 more), 4,519,521 um of wire, 384,023 vias.

Own checks (``make signoff-checks``): all pass, with the eighth pass's figures: ``scan_shift``
(4 chains of 1,698, 1,698, 1,697 and 1,697 flops), ``clock_tree`` (slow 3.140 / 0.518 ns in
``func``, 3.195 / 0.572 ns in ``shift``), ``clock_trunk`` (1,620 of 1,683 um on Metal5),
``tm2_spacing`` (0), ``ir_map`` (VDD 18.32 mV, VSS 14.78 mV), ``reset_xcheck`` (8,856 cycles),
``utilization`` (52.9%).

The stricter antenna deck
-------------------------

The stricter copy of the kit's antenna deck (as in ``drc_1_antenna_decks.rst``), run by hand on
the ninth pass's filled GDS beside the sign-off command (00:42:39 to 01:01:57 UTC, four
threads): 0 markers in every rule, where the eighth pass's GDS had 40 (4 gates).

The layout picture ``layout_routed.png``, the IR maps ``ir_vdd.png`` and ``ir_vss.png`` and
``signoff.csv`` are from this run.

Clean checkout of c84f402
-------------------------

``make signoff`` ran in a fresh clone of ``c84f402`` (the branch's head; ``main`` merged it in
``ade1e0a`` with no change to the flow) with an empty build, on 15 cores, from 00:30:15 to
02:39:03 UTC on 2026-12-28, beside the ninth pass's run, its stricter antenna deck and a CI run
for its first 50 minutes. It exited 0::

    SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and ``make signoff-checks`` passed every own check with the figures above. Its global-routing,
routed, ECO (``final_eco.odb``) and final databases are identical byte for byte to those of the
clean checkout of ``1e82c63`` (the first three) and of the ninth pass (the last two), as are its
``final.def``, layout picture and IR maps; its filled GDS differs from the ninth pass's only in
the date fields of the headers (the library's record and 423 structures'), and the figures it
recorded equal the committed ``runs/signoff.csv``. So the ninth pass's figures stand for a clean
checkout of the committed flow.

Time: synthesis to global routing 9.1 minutes, detailed routing 30.7 (1,839 s), the ECO 43.0
(2,578 s), the diode stage 4.1 (246 s), finish 6.8 (410 s), the views 1.8, the sign-off command
26.1 (02:05:47 to 02:31:53; ``drc`` 1,564 s, ``mutants`` 1,364 s, ``lvs`` 1,024 s), the own
checks 5.4: 128.8 minutes in all.
