Polish rounds with margins on the limits, on the sixth pass's final database
===========================================================================

Runs of the ECO stage on 2026-12-26 and 27, each a polish round alone (``ECO_ROUNDS=0
ECO_UPSIZE=0 ECO_POLISH=1 ECO_SKEW=0``, 4 threads) in a clean clone of the commit named, with the
stage outputs through routing copied in and the starting database given as ``route.odb``.
Timing is the ECO's own (every mode and corner in one session, slow capacitance scaled by 1.12);
"skew" is its reading at slow in ``func``. The starting point is the sixth pass's final database
(``signoff_8_sixth_pass.rst``), on which the polish round of ``87f1ad4`` had left one slew pin
open at sign-off: bank 0's ``B_DIN[19]``, 0.5954 ns against 0.5952 ns
(``signoff_9_polish_trial.rst``).

Cause of that pin
-----------------

Read in a diagnostic session at slow in ``func`` on both extractions: the net
``u_core.g_bank[0].u_bank.u_sram.b_din[19]`` is an ``sg13g2_a21oi_1`` driving the macro pin and
an ``sg13g2_buf_2`` 68 um away. Its pins did not change in the round, but rerouting its
neighbours raised its wire capacitance from 23.9 to 24.9 fF, and its slew at the macro pin went
from 0.5796 to 0.5954 ns. The round judged only pins over their limits, so a pin 2.6% under its
limit before the round was not touched.

Trial 12: macro inputs near their limit (21c7e8e)
-------------------------------------------------

Commit ``21c7e8e`` also puts driver buffers on the nets of macro inputs whose slew is over
0.565 ns. On the sixth pass's final database the round found 21 such pins on 4 nets and buffered
them with the 4 nets over a limit (8 buffers), and hold repair put in 33 delay cells:

=============  ==============  ==========  ============  ==========  ===============
database       open items      setup WNS   hold WNS      skew        kept
=============  ==============  ==========  ============  ==========  ===============
starting       7               +0.11 ns    -0.04 (fast)  0.640 ns
1 polish       1               +0.08 ns    +0.03 (fast)  0.624 ns    yes (final)
=============  ==============  ==========  ============  ==========  ===============

The round took 47 minutes. The one item left is a capacitance pin:
``u_core.u_buffer.g_ram[0].read_data_q[24]_reg/Q``, an ``sg13g2_sdfrbpq_1`` on about 1,000 um of
wire to a scan input 370 um north and three gates 660 um east, went from 297.1 fF to 316.9 fF
(limit 300 fF), again with no change to its own pins (wire 276.0 to 295.5 fF). The sign-off
command judged this database in ``signoff_10_macro_slew_trial.rst``.

Trial 13: a second polish round (ce9556b)
-----------------------------------------

Commit ``ce9556b`` allows a second polish round where the first leaves an item open. Run alone
on trial 12's final database, the round buffered the capacitance pin's net, moved one load
buffer to its driver, and took in the buffer macros' ``A_BIST_EN`` pins (over 0.565 ns, but
their limit is 1 ns): it put a second ``sg13g2_buf_8`` beside the ``sg13g2_buf_8`` that drives
the three macros from 890 um away (0.49 pF of wire). After rerouting, ``A_BIST_EN`` read 1.22 to
1.27 ns against 1 ns: 3 open items, setup +0.15 ns, skew 0.554 ns. The stage dropped the round
and kept trial 12's database. Its finish and sign-off were stopped, since they would have judged
that same database again.

Trial 15: limits by pin, capacitance margin, repeaters (ea4d4f0)
----------------------------------------------------------------

Commit ``ea4d4f0`` reads each macro input's slew limit from the slow Liberty files (0.5952 ns,
1 ns at ``A_BIST_EN`` and ``A_DLY``) and takes in pins within 0.03 ns of it; buffers nets over
0.9 of their driver's capacitance limit (the smallest ``max_capacitance`` of the driver cell's
outputs); and, where the driver is already an ``sg13g2_buf_8`` or ``sg13g2_buf_16``, puts the new
buffer at the centre of the loads as a repeater. A loading test on trial 12's final database
found 27 drivers over 0.9 of their limit and one macro input (``A_BIST_EN`` at 0.971 ns), which
got a repeater. Run alone on trial 12's final database, the round put in 30 buffers and hold
repair 67 delay cells; after routing it left 8 open items (setup -0.03 ns and hold -0.02 ns in
``func`` and ``bist``) and 1 antenna net, skew 0.557 ns, and the stage dropped it. Trial 14, the
same round with the single 0.565 ns threshold, was stopped once trial 13 had shown that
threshold's fault.

Reading
-------

Each polish round reroutes the nets that it changes, and the rerouting moves the capacitance of
neighbouring nets by 1 to 20 fF, so that a round judged only on pins over their limits can leave
new ones just over. Margins take such pins in ahead of the rerouting (trial 12 closed the slew
pin), but a round with many changes (trial 15: 30 buffers, 67 delay cells) moves enough timing to
lose setup and hold by a few tens of picoseconds. No run here met every limit in the ECO's own
timing.
