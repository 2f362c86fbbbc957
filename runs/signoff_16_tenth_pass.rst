Tenth pass: relock keeps the track lists, BIST enable paths timed at 10 ns
==========================================================================

What changed
------------

Two faults of the signed-off ninth pass needed a change to the chip, one in the RTL and one in
the constraints, and both went through layout together in one new run from synthesis.

Relock and the peak finder. The specification (Frame lock) drops the frames in flight at a
relock and keeps the track lists. ``htt_peak`` cleared its scan and the count pipeline behind
it only on ``dp_reset``, which a relock does not raise, so a scan running at a relock went on
to bin 1,023 over the swept banks. A relock in mid-scan let it keep adding the dropped frame's
peaks (``TRACK_STATUS`` 0x0000140A before the relock, 0x00001414 after), and a relock a few
cycles ahead of a list clear let that clear empty a complete list (0x00001414 before,
0x00001400 after). Commit ``04e735b`` brings the decoded relock event out of ``htt_frame``
as ``relock``, which stops the scan and the count pipeline at the next edge, and the count
registers take no clear and no count in that cycle. The relock run of the bench then found
that a marker registered at the very edge of the clear (edge 2,057) still emptied the list,
since the RTL acts on a relock only at the next edge, where the reference model keeps it.
Commit ``35e7e71`` saves the cleared list's counts and fill page at each clear, puts them back
when a relock follows in the next cycle, and holds the entry clock gates shut in that cycle.
The other units that the flush covers hold pipelines of a few cycles only: the bank writes in
flight lose port B to the sweep, and the corridor's old words are those that the
specification allows.

BIST enable case analysis. ``func.sdc`` and ``bist.sdc`` held ``u_core.bist_en_reg``, the
controller's register, at 0 and 1. That flop drives no macro pin, and OpenSTA launches nothing
from a constant, so the paths from it to the banks' own ``bist_en_q`` registers (which drive
``A_BIST_EN`` and ``B_BIST_EN``), to the buffers' merged ``bist_en_q`` and to the eight bank
BIST clock-gate enables were timed only in ``shift``, at 40 ns. The case analysis now sits
on those nine macro-side registers (``u_core.g_bank*.u_bank.bist_en_q_reg/Q`` and
``u_core.u_buffer.g_ram*.bist_en_q_reg/Q``). The controller's register is free in both
modes, so its paths into the registers are timed at 10 ns in ``func`` and ``bist``, and into
the clock-gate enables in ``func`` (in ``bist`` the gates' enables are held open by the
registers' constant 1). The macros' ``BIST_EN`` pins are now constant in both modes, so
``func`` times the functional macro ports alone and ``bist`` the BIST ports alone.

Tests
-----

The bench's relock run (``+test=relock``, cases ``relock`` and ``relock_edge``) reads
``TRACK_STATUS`` and the kept list's entries over SPI before and after each relock:

==========================================  =====================================================
RTL                                         Result
==========================================  =====================================================
``282b998`` (ninth pass)                    ``relock`` fails at both relocks: A reads 0x00001414
                                            1,500 cycles after the relock (0x0000140A before),
                                            B reads 0x00001400 600 cycles after (0x00001414
                                            before) and every entry of list 0 as zero
``04e735b``                                 ``relock`` passes, ``relock_edge`` fails at B
                                            (0x00001400, every entry of list 0 zero)
``35e7e71``                                 both pass, 76,283 checks
==========================================  =====================================================

Working build of 04e735b
------------------------

The first layout of the two changes ran in the working build from synthesis, ``make views`` on
the tree of ``04e735b`` (relock in the peak finder without the restore of ``35e7e71``, and the
new case analysis), 4 threads a stage and 8 for detailed routing, from 15:33 to 18:31 UTC on
2026-12-28. It was judged at global routing: 0 overflow, and setup -0.30 ns at slow only on
the ``tx_data`` outputs, which the ECO leaves to sign-off, with +0.13 ns on the worst register
path (the peak finder's ``count`` to ``track_status``). The ECO closed in four rounds, 0 open
items and +0.12 ns of setup in its own timing, in 119 minutes. On its views, OpenSTA with the
slow SPEF gave +3.27 ns of setup on the worst path into a bank BIST clock-gate enable in
``func`` and +5.62 ns into the macros' BIST enable registers, but the own clock report failed::

    slow     func       6721    3.425    2.780    0.644    0.531  FAIL
    slow     shift      6828    3.425    2.780    0.644    0.531  FAIL

The latest sinks were the peak finder's entry-table registers behind their clock gates (3.425
ns, through the tree's own balance buffers), the earliest the transmit registers (2.780 ns).
The routed database read 0.588 ns of skew in the ECO's measure, and its useful-skew steps took
it to 0.677 ns. This build was not signed off, and the relock restore of ``35e7e71`` was
committed while its ECO ran; the clean checkout of ``35e7e71`` below replaced it.

==================================  ======================  ======================
Figure                              working build 04e735b   clean checkout 35e7e71
==================================  ======================  ======================
global routing, worst setup         -0.30 ns (outputs)      -0.31 ns (outputs)
global routing, worst register      +0.13 ns                +0.10 ns
routed, ECO's timing                -1.65 ns, 998 items     -2.34 ns, 1,217 items
ECO rounds, final setup             4, +0.12 ns             2, +0.30 ns
skew, ECO's measure, routed/final   0.588 / 0.677 ns        0.460 / 0.600 ns
own clock report, slow              0.644 ns, FAIL          0.572 ns, PASS
ECO time                            119 minutes             56 minutes
==================================  ======================  ======================

Clean checkout of 35e7e71
-------------------------

``make signoff`` ran in a fresh clone of ``35e7e71`` with an empty build, on 15 cores, from
16:32 to 19:15 UTC on 2026-12-28 for the flow and the sign-off command, beside the working
build above (until 18:31) and a function run of the command (coverage and mutants, 16:33 to
16:50). Every stage ran: synthesis to global routing 17.3 minutes, detailed routing 41.5, the
ECO 56.0, the diode stage 5.3 (6 diodes on 3 nets), finish 8.4, views 2.3, and the sign-off
command about 33. The command failed on one check::

    FAIL  ir           1 of 2 items passed, 1589 s
            fail drop/VDD: 1.6615 % (at most 1.6), 19.9 mV at clkload157 (1840.78, 1590.93)
    SIGNOFF FAIL htt (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.29613 ns, hold +0.077177 ns and 220.54 mW (macros 90.69, pads 77.51, clock
25.86, logic 15.37, registers 11.10), against 218.11 mW on the ninth pass. Every own check
passed, the clock report at 0.572 ns of skew (3.324 ns latest, slow, every mode). The
own ``ir_map`` check only draws the maps, so its PASS line (VDD 19.94 mV, 1.66%) is not a
verdict on the limit.

The worst drop was not one spot: the lowest VDD per 100 um tile lay along the spine between
the bank rows, 19.0 to 19.9 mV from x = 1,400 to 1,900 um at y = 1,365 and 1,591 um, under
a TopMetal1 strap at x = 1,840 um, so the rails' own share was small and the mesh and ring
carried the drop. The command's VDD solver script (its ``ir/VDD.tcl``), run by hand with
OpenROAD on copies of the final database:

======================================  =========================================
Mesh straps on TopMetal1 and TopMetal2  Worst VDD drop
======================================  =========================================
10 um, as drawn                         1.662% (20.0 mV), the command's 1.6615%
16 um                                   1.491% (17.9 mV)
20 um, the core ring's width            1.424% (17.1 mV)
======================================  =========================================

The own antenna check failed too (its verdict came after the command's)::

    antenna      FAIL kit deck 0 markers, strict deck 8 markers Ant.b_Metal4=2 Ant.b_Metal5=2 Ant.b_TopMetal1=2 Ant.b_TopMetal2=2

The 8 markers are one gate, the ``SCE`` input of the clock gate
``u_core.u_regs.g_row[42].u_gate_b.u_cell`` (net ``net25146``), at a cumulative ratio of
200.29 on Metal4 and above against 200; the router read 199.37 there, and the kit's deck
counts the net's diode, which joins it only above Metal4. The diode stage judged only SRAM
inputs.

Mesh straps, first form (4d41084)
---------------------------------

Commit ``4d41084`` adds ``flow/straps.tcl`` after the diode stage, which now writes
``diodes.odb``. In its first form it redrew the 50 mesh straps (15 vertical TopMetal1 straps
and 10 horizontal TopMetal2 straps a supply) at 20 um end to end. A fresh clone of
``4d41084`` ran ``make views`` on a copy of the clean checkout's ``build/flow``: every stage
up to the ECO was up to date, and the diode stage, whose script changed only in its output
file, wrote a database identical byte for byte to the clean checkout's ``final.odb``. Then
the sign-off command and the own checks::

    PASS  ir           2 of 2 items passed, 1674 s
    FAIL  drc          3 of 4 items passed, 2398 s
            fail rule/TM2.b: 2 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (3459.68, 1253.56) in htt_chip, (3459.68, 1454.05) in htt_chip
    SIGNOFF FAIL htt (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

with VDD 1.4243% and VSS 1.0391%, setup +0.27855 ns and
hold +0.077498 ns. Two VSS straps on TopMetal2, widened to 1,233.12 to 1,253.12 um and
1,433.12 to 1,453.12 um, ran into the east ring and ended 0.88 and 1.87 um from the east VSS
pad's feeds (1,254.00 and 1,454.99 um). Of the own checks every one but ``antenna`` passed (clock
skew 0.570 ns at slow); ``antenna`` failed with the same 8 markers as on the clean checkout,
since the routing had not changed.

Mesh straps inside the core, diodes on standard cell inputs
-----------------------------------------------------------

Commit ``1a5e7ab`` keeps each drawn strap and adds its 20 um part over it, clipped to the
core area, so the straps keep 10 um at the ring; by hand on the database of ``4d41084``'s
run the command's VDD solver read 1.444%. Commit ``1529722`` lets the diode stage judge
standard cell inputs by the router's ratio alone with the same 10% margin (own ratio 0): in
a dry run it flagged 42 pins, the 6 SRAM inputs of before and 36 standard cell inputs from
180.39 to 199.37. Its first run placed the 42 diodes and stopped on one net over the rule
(the gate of a second copy of a peak-finder entry clock gate at 202.34 on Metal4, after the
route around the first copy's diode), so ``81ecf9c`` adds the ECO's loop of
``repair_antennas`` and detailed routing before the stage's last check; there the router
inserted one more diode, and the stage ended with 0 markers and 0 antenna nets.

A fresh clone ran ``make views`` on another copy of the clean checkout's ``build/flow``,
with every stage up to the ECO up to date. The clone was made at ``1529722`` (the failed
diode stage above) and brought to ``81ecf9c`` for the stage's second run, and to ``1a5e7ab``
while that run went on, before the strap stage started; ``1a5e7ab`` changes only
``flow/straps.tcl``, so every stage ran the scripts of ``1a5e7ab``. Then the sign-off command
(``signoff run signoff/htt.toml -j 8 --record``) and ``make signoff-checks``::

    SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    scan_shift   PASS 1702, 1702, 1701, 1701 flops in 4 chains
    clock_tree   PASS insertion/skew slow func 3.311/0.560 ns, slow shift 3.311/0.560 ns, ...
    clock_trunk  PASS 1624 of 1680 um on Metal5 over 3 trunk nets
    tm2_spacing  PASS 0 TM2.bR violations
    ir_map       PASS VDD 17.33 mV (1.44 %), VSS 12.70 mV (1.06 %)
    reset_xcheck PASS 8856 cycles checked, 0 with an unknown output
    utilization  PASS 52.9 % utilization
    antenna      PASS kit deck 0 markers, strict deck 0 markers

The command ran from 20:51 to 21:21 UTC; ``drc`` took 1,860 s, ``mutants`` 1,879 s. The
antenna decks ran once more by hand on the same GDS beside the command
(``scripts/check_antenna.sh``, 20:48 to 21:17 UTC, the same verdict); ``make signoff-checks`` ended at 21:47. The diode stage took
1,059 s with its repair round, finish and the views about 12 minutes.

Figures
-------

=============================  ============  ================  ==============  ==============
Figure                         ninth pass    35e7e71, clean    4d41084         1a5e7ab
=============================  ============  ================  ==============  ==============
verdict                        PASS, 28      FAIL: ir          FAIL: drc       PASS, 28
setup, slow (ns)               +0.243        +0.296            +0.279          +0.267
hold, fast (ns)                +0.062        +0.077            +0.077          +0.078
virus power, typical (mW)      218.11        220.54            220.56          220.55
VDD drop                       1.527%        1.6615%           1.4243%         1.4442%
VSS drop                       1.232%        1.2537%           1.0391%         1.0583%
own clock skew, slow (ns)      0.572         0.572             0.570           0.560
antenna, stricter deck         0             8 markers         8 markers       0
antenna diodes                 8             6                 6               43
placed cells                   44,144        44,617            44,617          44,654
=============================  ============  ================  ==============  ==============

The ninth pass is the RTL and constraints of ``282b998``. Every drop is the command's figure.

Not run
-------

* ``make signoff`` from a clean checkout of ``1a5e7ab``: the pass reused the clean
  checkout's stages up to the ECO by their hashes. A clean checkout of ``4044b3a``, with
  the same RTL, constraints and flow, ran it later (runs/signoff_17_clean_checkout.rst).
* The kit's extra DRC rules on the tenth pass's GDS (its rule tables ran later by hand,
  runs/signoff_17_clean_checkout.rst).
* The skew round of the ECO, and any change to the clock tree: the working build of
  ``04e735b`` shows that the own skew limit can fail on a netlist change alone.
