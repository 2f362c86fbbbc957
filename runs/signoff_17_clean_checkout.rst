Sign-off from a clean checkout of 4044b3a, and the kit's extra rules by hand
============================================================================

Clean checkout of 4044b3a
-------------------------

``4044b3a`` holds the RTL, constraints and flow of the tenth pass (``1a5e7ab``); the commits
after ``1a5e7ab`` change only documents and run records. ``make signoff`` ran in a fresh
clone of ``4044b3a`` with an empty build (``build`` a link to an empty folder), on 15 cores,
from 22:35:07 UTC on 2026-12-28 to 01:32:40 UTC on 2026-12-29, beside the hand DRC run
below. Every stage ran from synthesis. It exited 0 after 10,653 s::

    SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and every own check of ``make signoff-checks`` passed::

    scan_shift   PASS 1702, 1702, 1701, 1701 flops in 4 chains
    clock_tree   PASS insertion/skew slow func 3.311/0.560 ns, slow shift 3.311/0.560 ns, slow bist 3.311/0.560 ns, typical func 2.055/0.332 ns, ...
    clock_trunk  PASS 1624 of 1680 um on Metal5 over 3 trunk nets
    tm2_spacing  PASS 0 TM2.bR violations
    ir_map       PASS VDD 17.33 mV (1.44 %), VSS 12.70 mV (1.06 %)
    reset_xcheck PASS 8856 cycles checked, 0 with an unknown output
    utilization  PASS 52.9 % utilization
    antenna      PASS kit deck 0 markers, strict deck 0 markers

Compared with the tenth pass's build (the copy of the clean checkout of ``35e7e71`` on which
``1a5e7ab`` ran from the diode stage on, runs/signoff_16_tenth_pass.rst):

* The synthesized netlist and the floorplan, placement, clock tree, global-routing, routed,
  ECO (``final_eco.odb``), diode and final databases, ``final.def`` and the hand-off netlist
  are identical byte for byte.
* The filled GDS has the same 21,893,529 records; the 424 that differ are the library's
  header (``BGNLIB``) and 423 structure headers (``BGNSTR``), which carry the dates of
  writing (compared record by record).
* The sign-off command's report (1,617 values) differs in its check times, the GDS hash,
  the build path in three item texts and ``rtl_simulation_s`` alone: 22.5 s against 33.6 s
  on the tenth pass, which ran beside other runs. The 17 figures it recorded equal the
  committed ``runs/signoff.csv``.
* No stray congestion report file was left in the clone's root or the build.

Time, from the stages' own timers: synthesis to global routing 13.0 minutes, detailed routing
34.9 (2,092 s), the ECO 48.7 (2,920 s, two rounds), the diode stage 12.7 (759 s), the strap
stage 1.4, finish 7.4, views 1.9 (00:34:32), the sign-off command 31.8 (to 01:06:18; ``drc``
1,871 s, ``mutants`` 1,756 s, ``gatesim`` 1,607 s) and the own checks 26.4 (the antenna
decks): 177.6 minutes in all.

The kit's rule tables on the tenth pass's GDS
---------------------------------------------

The kit's ``run_drc.py`` ran by hand on the tenth pass's ``drc/checked.gds`` (the sign-off
command's copy of the final GDS with the pins on the layers that the deck reads), in deep mode
split over four processes, without density (which the command runs):
``--run_mode=deep --mp=4 --no_density``, from 22:35 UTC on 2026-12-28, beside the clean
checkout's run. It is not part of ``make signoff`` and not the command's verdict.

Its 37 rule tables, ``latchup``, ``nwell``, ``pwellblock``, ``psd``, ``gatpoly`` and
``metaln`` among them, ended by 23:13 with no marker but the 906 Pad.fR markers (548 on
Metal2, 98 on TopMetal2, 65 on each of Metal3 to TopMetal1) inside the kit's pad cells, which
the sign-off command notes and does not count.The deck's full rule set
(``sg13g2_maximal.drc``), which it ran beside the tables from 22:35, had not ended when it
was stopped at 02:50 UTC on 2026-12-29, after 255 minutes.

The extra rules by the sign-off command
---------------------------------------

The sign-off command with ``extra_rules = true`` in an uncommitted copy of
``signoff/htt.toml`` in the clone of ``4044b3a``, ``--only drc -j 8``, on the clean
checkout's GDS, from 01:45 UTC on 2026-12-29, after ``make signoff`` had ended. It splits
the extra rules into six decks run flat on one core each:

=====================================================  ===========================================
Deck                                                   Result
=====================================================  ===========================================
latch-up ``LU.a``                                      no marker, 01:50 to 02:09
latch-up ``LU.d``                                      no marker, 01:50 to 02:08
latch-up ``LU.d1``                                     no marker, 02:25 to 02:43
metal, metal-fill and slit rules (``M1.c`` to          no marker, 02:09 to 02:17
``M5Fil.d``, ``V1.b1`` to ``V4.c1``, ``TM1Fil``,
``TM2Fil`` and others)
well, implant and gate rules (``NW``, ``PWB``,         not ended, stopped at 02:50 after 60 minutes
``NBL``, ``Act.c`` to ``Act.e``, ``TGO``, ``Gat``,
``GFil``, ``pSD`` and others)
latch-up ``LU.c`` and ``LU.c1``                        not ended, stopped at 02:50 after 60 minutes
=====================================================  ===========================================

The run was stopped with the two decks open, so it gave no verdict; it is not the
command's verdict on the chip, and ``extra_rules`` stays ``false``.

Not run
-------

* The well, implant and gate part of the extra rules and the latch-up rules ``LU.c`` and
  ``LU.c1`` to their end, by the command or by the kit's full rule set; on the first full
  pass, run flat, they had not ended after four hours and 45 minutes.
