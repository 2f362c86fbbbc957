Fifth full pass: ``make signoff`` of ``f738e53`` from a clean checkout
=====================================================================

``make signoff`` was run from a clean clone of commit ``f738e53`` (the corridor filter's
match registers, the core outline of the freeze held), with the sign-off command at version
1.6d, 8 threads for detailed routing and ``-j 8`` for the command. Commits ``9f88095`` (driver
buffers on nets over 2.0 ns of slew) and ``d237bb6`` (macro inputs short of hold on a buffer of
their own, and a skew round, off) were pulled into the clone during the clock-tree and
detailed-routing stages, before the ECO stage started; both change ``flow/eco.tcl`` alone, so
every stage before the ECO has the inputs of ``f738e53``, and the stages from the ECO on have
those of ``d237bb6``. Changes and their reasons: ``flow_11_eco_steps.rst``.

Time: 241.5 minutes in all (10:12 to 14:14 UTC), with ECO trials beside it for most of the ECO.
Flow: synthesis to placement and stitching 4.3 minutes, resize 1, tree and clock tree 2.7,
global routing 5.8, detailed routing 40.6, ECO 143 (round 1 75, the polish round 73, beside
three trials), finish 8.1, views 2.1; the sign-off command 28.5 minutes; the own checks 5.

Floorplan
---------

Core 3049.44 x 2033.64 um and die 3829.92 x 2819.88 um (10,799,915 um2), the outline of the
freeze, at 52.0% utilization by the synthesized cells with their scan twins and the macros;
52.9% on the placed and stitched database (``utilization``).

ECO
---

The routed database read -2.04 ns of setup at slow (1,139 open items in the ECO's count) and a
skew of 0.574 ns in the ECO's timing. Round 1 found 122 nets over a limit or over 2.0 ns of slew
(18 buffers moved to their drivers, 104 added), clocked 24 capture registers a stage later,
moved 2 launch registers earlier, and gave 104 macro input groups on 103 nets shared with logic
a buffer of their own ahead of hold repair; it rerouted 1,652 nets with 0 router markers and
0 antenna nets and left 12 open items at -0.45 ns. The polish round (20 nets, 2 buffers moved,
18 added) left 10 open items at -0.62 ns, and the stage dropped it by its rule (setup worse by
more than 0.01 ns). ``final.odb`` is round 1.

Verdict
-------

``SIGNOFF OPEN htt (not signed off): 26 passed; open: slack, electrical``. Every check reached
a verdict; the two open checks fail only on items under their pending rows.

Passed, with these figures: ``size`` (27,750 cells), ``bench`` (16 of 16, latency 4,105
cycles), ``coverage``, ``mutants``, ``equiv``, ``rtl``, ``structure``, ``crossings``,
``gatesim`` (24 of 24), ``placement``, ``parasitics``, ``antenna`` (0 nets), ``routing`` (0
violations, 0 opens of 43,785 signal nets, 0 shorts), ``clocks`` (clock-pin slew 83.9 ps at
typical against 150 ps, 0 of 6,790 pins over; port skew 0.281 of 0.5 ns at slow in ``func``,
0.335 of 1.2 ns in ``shift``), ``power`` (218.4 mW at typical on the workload), ``ir`` (VDD
1.528%, 18.3 mV; VSS 1.245%, 14.9 mV), ``macros``, ``lvs`` (26 of 26: 693,816 instances,
44,081 nets and 47 ports compared), ``drc`` (0 markers; the kit pads' 906 Pad.fR markers noted
and not counted; extra rules left out), ``goals`` (500 words a kilocycle, latency 4,105 cycles),
``grid``, ``corners``, ``constrained``, ``sdc``, ``exceptions``, ``design``.

``slack``: setup at slow in ``func`` and ``bist`` -0.448 ns on 22 of 16,383 endpoints (2.262 ns
in all): ``u_core.u_buffer.g_ram[2].read_data_q[28]_reg`` to the corridor's
``step_1_q[3]``, ``[8]``, ``[7]`` and others and ``threshold_1_q[4]`` (the readout row through
the geometry multiplexer, behind six ``sg13g2_buf_1`` of the placement stage's fanout tree at
0.61 to 1.12 ns each), and ``u_core.count[21]_reg`` and ``u_core.u_peak.count_first_reg`` to
``track_status[16..31]`` (-0.165 ns in the ECO's timing). The keep register and the vote unit's
azimuth registers, the misses of the run before, meet. Hold is met: +0.057 ns at slow, +0.036 ns
at typical, +0.008 ns at fast (``g_ram[0].bist_addr_q[4]`` to ``g_ram[1]``'s ``A_BIST_ADDR[4]``);
in ``shift`` +0.093, +0.128 and +0.046 ns. Output setup +3.013 ns and output hold +0.128 ns at
fast.

``electrical``: at slow 2 pins over the slew limit (macro inputs: bank 6's ``B_ADDR[5]``
0.621 ns and bank 7's ``B_BM[15]`` 0.599 ns against 0.595 ns) and 7 over capacitance in ``func``
(8 in ``shift``; worst ``g_ram[0].read_data_q[10]_reg/Q`` 402.3 fF against 300 fF, then bank 1's
``read_data_q[23]`` 338.3 fF); 2 capacitance pins at typical; 1 at fast (``read_data_q[10]``,
322.6 fF); fanout met. The polish round, which buffers such drivers, was dropped.

Own checks
----------

``make signoff-checks``: ``scan_shift`` PASS (4 chains of 1,698, 1,698, 1,697 and 1,697
flops), ``clock_tree`` FAIL (slow: ``func`` and ``bist`` 3.152 / 0.546 ns, within both limits;
``shift`` 3.229 / 0.624 ns, skew over 0.6 ns; typical and fast within both), ``tm2_spacing``
PASS (0 TM2.bR violations), ``ir_map`` PASS (VDD 18.33 mV, 1.53%; VSS 14.94 mV, 1.24%),
``reset_xcheck`` PASS (8,856 cycles, none with an unknown output), ``utilization`` PASS (52.9%).
In ``shift`` the latest sink is the SPI output register (3.229 ns; its active edge is the fall
of ``rx_clk``) and the earliest ``u_core.u_buffer.select_2_q[2]`` (2.605 ns, a launch register
that the ECO clocked 0.326 ns earlier) with the rx input registers at 2.607 ns.

IR drop: hot spots along the bank rows' inner edges, worst 18.33 mV at (1238.7, 1545.7) um,
57 um from bank 1; then 18.21 mV beside bank 6 and 18.09 mV beside bank 7
(``build/checks/ir/VDD.hotspots.txt``). The grid is that of the fourth pass.
``runs/ir_vdd_fifth_pass.png`` is this run's VDD map, ``runs/layout_routed.png`` its
``build/flow/final.png``, and ``runs/signoff.csv`` the ``--record`` of its sign-off run.
