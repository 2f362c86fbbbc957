Own antenna check in make signoff, a clean checkout of e1c15ea, and test-mode runs
==================================================================================

What changed
------------

Commit ``e1c15ea`` adds the own check ``antenna`` (``scripts/check_antenna.sh``, described in
the sign-off checks document, section Antenna decks). It runs two KLayout decks on the final
GDS, side by side, one core each: the kit's antenna deck as installed, and the stricter copy
that the script writes at run time with the sign-off command's three edits (a diode protects a
gate at a layer only where the layers up to that one join them). Before, both decks were run by
hand (``drc_1_antenna_decks.rst``, ``signoff_14_ninth_pass.rst``). ``scripts/signoff_checks.sh``
starts it first, in the background, and reads its verdict last, so ``make signoff`` and ``make
signoff-checks`` now run it. The flow is unchanged: ``e1c15ea`` changes no stage's script or
input.

Failing inputs
--------------

``make check-antenna-case`` (a step of ``make ci`` from ``e1c15ea``) writes three layouts with
``tests/cases/check_antenna_case.py`` and requires:

=====================  =========================================================  ======================
Layout                 Gates (1 x 1 um each)                                      Result
=====================  =========================================================  ======================
allowed                one on 100 um2 of Metal1; one on 300 um2 of Metal1 with    PASS, 0 and 0 markers
                       a diode on that Metal1
plain                  the allowed two and one on 300 um2 of Metal1, no diode     FAIL, kit 7, strict 7
late                   the allowed two and one on 300 um2 of Metal1 whose diode   FAIL, kit 0, strict 7
                       joins it only through Via1 and Metal2
=====================  =========================================================  ======================

The 7 markers are Ant.b on Metal1 to TopMetal2, one each. On the full chip, run by hand from
``/var/cache`` copies on 2026-12-28 (02:46 to 03:07 UTC, beside other runs):

===========================================  ==================================================
GDS                                          Result
===========================================  ==================================================
ninth pass (c84f402), with the diode stage   PASS: kit deck 0 markers, stricter deck 0
eighth pass (df5135b), before the stage      FAIL: kit deck 0 markers, stricter deck 40
                                             (Ant.b on Metal3 to TopMetal2, 8 each)
===========================================  ==================================================

The eighth pass's 40 markers are the 4 SRAM input gates (8 marker shapes a layer) of
``drc_1_antenna_decks.rst``. Each deck took 19 to 21 minutes, on one core in deep mode.

A first version of the script passed relative paths to KLayout, which wrote its report nowhere;
the check failed with both reports unread, and the script now hands KLayout absolute paths.
A missing GDS fails too.

Clean checkout of e1c15ea
-------------------------

``make signoff`` ran in a fresh clone of ``e1c15ea`` with an empty build and an empty HOME, on
15 cores, from 02:48:45 to 05:13:12 UTC on 2026-12-28, beside the two antenna runs above (its
first 20 minutes), a CI run (8 of 8 steps, 270 s), a sign-off DRC trial with the extra rules and
a hand run of the kit's whole deck (both below). It exited 0::

    SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and every own check passed::

    scan_shift   PASS 1698, 1698, 1697, 1697 flops in 4 chains
    clock_tree   PASS insertion/skew slow func 3.140/0.518 ns, slow shift 3.195/0.572 ns, ...
    clock_trunk  PASS 1620 of 1683 um on Metal5 over 3 trunk nets
    tm2_spacing  PASS 0 TM2.bR violations
    ir_map       PASS VDD 18.32 mV (1.53 %), VSS 14.78 mV (1.23 %)
    reset_xcheck PASS 8856 cycles checked, 0 with an unknown output
    utilization  PASS 52.9 % utilization
    antenna      PASS kit deck 0 markers, strict deck 0 markers

Its global-routing, routed, ECO (``final_eco.odb``) and final databases and its ``final.def``
are identical byte for byte to the ninth pass's; its filled GDS has the same 21,941,315
records, of which 424 differ, all of them the dates of the library and of its structures
(compared record by record). The sign-off command's figures equal the ninth pass's (setup
+0.243378 ns, hold +0.061856 ns, 218.11 mW, VDD 1.527%, 44,144 cells, 4,519,521 um of wire), and
the 17 figures it recorded equal the committed ``runs/signoff.csv``. The ECO's session left the
stray congestion report (a file named by one unprintable character) in the clone's root, as
the README's known weaknesses describe.

Time: synthesis to global routing 9.2 minutes, detailed routing 31.6 (1,898 s), the ECO 44.7
(2,679 s), the diode stage 4.2 (250 s), finish 6.9 (413 s), the views 1.9, the sign-off command
26.0 (04:26:39 to 04:52:39; ``drc`` 1,524 s, ``lvs`` 1,424 s, ``mutants`` 1,387 s), the own
checks 20.5 (the antenna decks; the others ended after 5.4): 144.5 minutes in all.

The kit's extra rules
---------------------

Two runs on the ninth pass's GDS (the sign-off command's ``drc/checked.gds``, which carries the
pins on the layers that the deck reads), beside the runs above; neither is part of ``make
signoff``.

* The sign-off command with ``extra_rules = true`` in an uncommitted copy of ``signoff/htt.toml``,
  ``--only drc -j 8``, from 02:45 UTC. It splits the extra rules into six decks run flat on one
  core each. Four ended with no marker, in 7 to 15 minutes each: three latch-up rules
  (``LU.a``, ``LU.d``, ``LU.d1``) and the metal, metal-fill and slit rules (``M1.c`` to
  ``M5Fil.d``, ``Slt``, ``TM1Fil``, ``TM2Fil``). The well, implant and gate part (``NW``,
  ``PWB``, ``pSD``, ``Gat`` and others) and the latch-up rules ``LU.c`` and ``LU.c1`` had not
  finished when the run was stopped at 05:40, after 170 minutes, as on the first full pass. The
  setting stays ``false``.
* The kit's ``run_drc.py`` in deep mode, split over four processes, without density (which the
  command runs): ``--run_mode=deep --mp=4 --no_density``, from 03:21 UTC. Its 37 rule tables,
  ``latchup``, ``nwell``, ``pwellblock``, ``psd``, ``gatpoly`` and ``metaln`` among them, ended
  by 03:53 with no marker but the 906 Pad.fR markers inside the kit's pad cells that the command
  notes and does not count. The deck's full rule set (``sg13g2_maximal.drc``), which it ran
  beside the tables from 03:21, had not ended when it was stopped at 05:40, after 139 minutes.

Test-mode runs, and the sign-off run of f884b83
-----------------------------------------------

Commit ``014d91c`` (branch ``trial-22-quiet-macros``, merged in ``f884b83``) adds two runs of
the bench as an extra bench in ``signoff/htt.toml``, ``+test=quiet`` and ``+test=quiet_bist``
(the verification document, section Test-mode runs). They hold ``test_mode`` high around a
window in which the SRAM models fail on any enable pin that is high: once during echo traffic
(2,000 cycles), once across the BIST's port A and port B passes (15,000 cycles). Both pass on
the RTL, in 0.2 and 0.6 s. On hand-made copies of the RTL they fail as they should:

=========================================================  ===================================
Copy                                                       Result
=========================================================  ===================================
``a_men_gated = a_men & 1'b1`` in every bank               ``quiet`` fails at 80,000 ns (bank 0's
                                                           ``A_MEN`` high); ``quiet_bist`` and
                                                           ``bist`` pass
``b_bist_men_gated = b_bist_men & ~1'b0`` in every bank    ``quiet_bist`` fails at 220,425 ns
                                                           (bank 0's ``B_BIST_MEN`` high);
                                                           ``quiet`` and ``bist`` pass
=========================================================  ===================================

``signoff run --only coverage,mutants,gatesim`` on the branch, with the build of the clean
checkout above (05:22 to 05:35 UTC): coverage 99.4% of lines and 99.3% of branches (97.8% by
the twelve runs alone); mutants 28 of 30 and 17 of 20 (93.3% and 85%; 27 and 16, 90% and 80%,
by the twelve runs alone), the two ``test_mode`` gating mutants caught by ``quiet_bist``
(bank 6's port B ``BIST_MEN``) and ``quiet`` (bank 6's port A ``MEN``); gatesim 24 of 24 (it
runs the twelve runs alone). A CI run in a fresh clone of ``f884b83`` passed 8 of 8 steps in
251 s, beside the sign-off run below.

The whole sign-off command then ran on ``f884b83`` (a worktree whose ``build`` was that clean
checkout's), ``signoff run signoff/htt.toml -j 8 --record``, from 05:40:24 to 06:05:32 UTC, beside the CI
run above::

    SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal the clean checkout's run above (setup +0.243378 ns, hold +0.061856 ns,
218.11 mW, VDD 1.527%, clock-pin slew 84.867 ps, port skew 0.296 ns, 44,144 cells, DRC 0,
LVS 26 of 26) but for the function checks' new figures: mutants 93.3% and 85%, branches 99.3%,
and ``rtl_simulation_s`` 19.05 s (the twelve runs). The 17 figures it recorded equal the
committed ``runs/signoff.csv``. The own checks were not run again on it: none of them reads the
bench or the SRAM models of ``tests/models`` (the scan shift and reset checks use the kit's
SRAM models), and the layout is the one they passed above.
