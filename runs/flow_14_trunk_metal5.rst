Trial 16: the clock trunk held to Metal5 by its route guides
============================================================

The floorplan puts the ``rx_clk`` trunk, from the west pad to the core centre, on Metal5 with a
double-width rule. Up to the seventh pass the trunk's three nets carried the rule on Metal2 to
Metal5 and global routing chose their layers: on the seventh pass's final database one 767 um
stage ran on Metal3, the other on Metal5, and the pad's net on Metal2 and Metal3. This trial
holds the trunk to Metal5 and adds an own check for it.

Method
------

``set_routing_layers -clock`` would bind every clock net that drives no register clock pin
(the router's own test); on the seventh pass's database that is about 3,500 nets with 153 mm of
wire, most of it on Metal2 and Metal3, so it was not used. The detailed router follows each
net's route guides, so ``flow/grt.tcl`` (``guide_trunk``, under ``trunk_guides``) replaces the
guides of the trunk's nets after global routing's repair: one run on Metal5 along the driver's
gcell row and, where the load sits in another row, one run on Metal4 in the load's column. The
router adds the via stacks down to the pins.

A quick test on the seventh pass's global-route database, with every other signal net removed
so that only the trunk was routed (three iterations, 8 threads): the three nets came out with
769, 767 and 87 um on Metal5, 0 router markers and 0 antenna violations.

``scripts/check_trunk.tcl`` (``clock_trunk`` in ``make signoff-checks``, and ``make
check-trunk``) reads the routed wires of the nets into the trunk buffers and fails where a net
has no non-default rule or more than 15 um on a horizontal layer other than Metal5. On the
seventh pass's final database it fails, as it should::

    trunk net clk_trunk_2_24003: rule clock_trunk, um by layer: Metal2 11.0, Metal4 3.4, Metal5 755.0, Metal3 10.6
    trunk net clk_trunk_1_24002: rule clock_trunk, um by layer: Metal2 4.6, Metal3 767.4
    FAIL: trunk net clk_trunk_1_24002 has 767.4 um on horizontal layers other than Metal5 (limit 15.0 um)
    trunk net clk_trunk_0_24001: rule clock_trunk, um by layer: Metal2 51.3, Metal3 85.4
    FAIL: trunk net clk_trunk_0_24001 has 85.4 um on horizontal layers other than Metal5 (limit 15.0 um)
    check_trunk: FAIL, 755 of 1689 um on Metal5 over 3 trunk nets, 2 faults

Run
---

A clone of the trial's commit (``f600a15``; the clone's copy of it has the same tree) under
``/var/cache`` on 15 cores, from 05:16 UTC on 2026-12-27,
with the build folder seeded with the seventh pass's stages up to the clock tree: their input
hashes matched, so ``stage.sh`` ran nothing before global routing. Global routing 6.6 minutes
(its report identical to the seventh pass's; the log differs only in the three guide lines),
detailed routing 43.8 minutes with 0 router markers, the ECO 179 minutes (beside it only two
short single-thread runs of the trunk check), finish 9, the three views 3, then the whole sign-off command (``signoff run
signoff/htt.toml -j 8 --record --out build/signoff/full``) and ``make signoff-checks``.

On the routed database the check passes::

    trunk net clk_trunk_2_24003: rule clock_trunk, um by layer: Metal5 769.8, Metal3 1.0, Metal2 0.8, Metal4 5.0
    trunk net clk_trunk_1_24002: rule clock_trunk, um by layer: Metal4 3.8, Metal5 766.6
    trunk net clk_trunk_0_24001: rule clock_trunk, um by layer: Metal2 1.8, Metal4 50.0, Metal5 85.0
    check_trunk: PASS, 1621 of 1684 um on Metal5 over 3 trunk nets

and on the final database, after the ECO: ``check_trunk: PASS, 1620 of 1683 um on Metal5 over 3
trunk nets``. With ``TRUNK_LAYER=Metal3`` the check fails on all three nets of the routed
database (769.8, 766.6 and 85.0 um off that layer).

ECO
---

The ECO's own timing (every mode and corner in one session, slow capacitance scaled by 1.12);
"skew" is its reading at slow in ``func``:

=============  ==============  ==========  ============  ==========  ===============
round          open items      setup WNS   hold WNS      skew        kept
=============  ==============  ==========  ============  ==========  ===============
routed         1179            -1.95 ns    -0.11 ns      0.557 ns
1 full         12              -0.53 ns    +0.07 ns      0.568 ns    yes
2 upsizing     5               +0.05 ns    +0.07 ns      0.604 ns    yes (final)
3 polish       4               -0.08 ns    +0.01 ns      0.581 ns    no (setup)
=============  ==============  ==========  ============  ==========  ===============

The routed database started where the seventh pass's did (1,139 items, -2.04 ns, skew
0.574 ns). Round 1 added 109 driver buffers (12 macro inputs over 0.565 ns among their nets),
104 macro buffers and 318 hold delay cells (40 moved to their loads). Round 2 upsized 12 cells
on the paths of 12 failing endpoints, buffered 2 slow outputs and 17 nets over a limit. Round 3
buffered 7 nets, among them ``u_core.u_regs.request_data[20]`` and
``u_core.u_buffer.g_ram[0].bist_addr_q[6]``, but read -0.08 ns of setup and was dropped, and no
second polish round runs after a dropped one. The final database is round 2's, with 5 open
items: in a diagnostic session at slow, ``u_core.u_buffer.g_ram[1].u_sram.u_macro/A_BIST_ADDR[7]``
at 0.6285 ns against 0.5952 ns in every mode.

Verdict
-------

``signoff run signoff/htt.toml -j 8 --record --out build/signoff/full``, 09:18 to 09:58 UTC::

    SIGNOFF FAIL htt (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``electrical`` failed at slow in ``func``, ``shift`` and ``bist`` alone: 1 slew pin,
``u_core.u_buffer.g_ram[1].u_sram.u_macro/A_BIST_ADDR[7]``, 0.6285 ns against 0.5952 ns, and 4
capacitance pins, the worst ``u_core.u_regs.request_data[20]_reg/Q`` at 315.4 fF and
``u_core.u_buffer.g_ram[0].bist_addr_q[6]_reg/Q`` at 310.1 fF against 300 fF; none at typical or
fast. Every other check passed:

* Setup +0.054 ns at slow in ``func`` and ``bist`` (+0.477 ns in ``shift``), +3.94 ns at
  typical, +4.56 ns at fast; hold +0.067 ns at fast, +0.103 ns at typical, +0.183 ns at slow.
  75,992 endpoints timed.
* ``clocks``: clock-pin slew 84.0 ps, port skew 0.288 ns, the command's clock skew 0.575 ns.
* ``routing`` 6 of 6, ``antenna``, ``drc`` 0 markers, ``lvs`` 26 of 26.
* ``power`` 218.40 mW at typical; ``ir`` VDD 1.528% (18.34 mV).
* Die and core as on the seventh pass (10,799,915 and 6,201,463 um2); 45,243 placed cells,
  4,522,060 um of wire.

Own checks
----------

``make signoff-checks`` after the sign-off run (10:01 UTC): ``clock_tree`` passes (insertion
delay / skew: slow 3.182 / 0.575 ns in every mode, typical 2.007 / 0.373 ns, fast
1.338 / 0.265 ns; limits 3.5 and 0.6 ns), ``clock_trunk`` passes (1,620 of 1,683 um on Metal5),
``tm2_spacing`` 0 TM2.bR violations, ``ir_map`` VDD 18.34 mV (1.53%) and VSS 14.97 mV (1.25%),
``utilization`` 52.9%. ``scan_shift`` and ``reset_xcheck`` failed there on a missing
``build/flow/scan_chains.rpt``: the stitch stage writes that file, and the build folder had been
seeded with the stitch stage's other outputs alone. With the seventh pass's copy of it (the
stitch stage's inputs are the same), the second run of ``make signoff-checks`` gave
``scan_shift`` PASS (4 chains of 1,698, 1,698, 1,697 and 1,697 flops) and ``reset_xcheck`` PASS
(8,856 cycles, none with an unknown output), and 0 failed in all.

Outcome
-------

The trunk is on Metal5, but the ECO of this routing left slew and capacitance pins that the
seventh pass's did not, so the committed flow keeps ``trunk_guides`` at 0 and the signed-off
layout of the seventh pass stands. The global-route stage of the committed flow, run once more
from the seventh pass's tree database with the guides off, wrote a ``grt.odb`` identical byte
for byte (MD5) to the seventh pass's; the stages after it were not run again. The trunk check stays in ``make signoff-checks`` and fails on
that layout: the trunk on Metal5 is open (``clock_trunk`` in ``signoff/pending``).
