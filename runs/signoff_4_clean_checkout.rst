Fourth full pass: ``make signoff`` of ``cc0d983`` from a clean checkout
======================================================================

``make signoff`` was run from a clean clone of commit ``cc0d983`` (RTL with the corridor
filter's stage 4, the SPI request fields bounded at 15 ns, clock-gate groups no wider than
400 um), with the sign-off command at version 1.6d, 8 threads for detailed routing and
``-j 8`` for the command. The ECO script of commit ``c760e58`` (rounds judged without fanout,
driver buffers of at most eight loads) was pulled into the clone while detailed routing ran,
before the ECO stage started; ``c760e58`` changes ``flow/eco.tcl`` alone, so every stage before
the ECO has the inputs of both commits, and the stages from the ECO on have those of
``c760e58``. The run rebuilt every stage from synthesis to the filled GDS and the hand-off views,
ran ``signoff run signoff/htt.toml -j 8 --record --out build/signoff/full`` in ``func``,
``shift`` and ``bist`` at slow, typical and fast, and then the project's own checks.

Time: 212 minutes in all (03:39 to 07:11 UTC), with two other flow runs beside it for most of
the flow. Flow 183 minutes: synthesis to placement 2.5, resize 1, tree and clock tree 2.4,
global routing 6.5, detailed routing 49, ECO 110, finish 7.3, views 2; the sign-off command 25
minutes; the own checks 4. Global routing repeated the trial of the same tree
(``flow_10_keep_stage.rst``) to the last digit.

Verdict
-------

``SIGNOFF FAIL htt (not signed off): 25 passed; failed: clocks; open: slack, electrical``. The
``clocks`` check failed only on its pending row: clock-pin slew is met (106.9 ps at typical
against 150 ps, 0 of 6,757 pins over), and the command fails a pending row under which nothing
fails. Commit ``23bbaff`` removed the row, and the sign-off command was run again on the same
build at that commit (``signoff run signoff/htt.toml -j 8 --record --out build/signoff/full2``,
25 minutes): ``SIGNOFF OPEN htt (not signed off): 26 passed; open: slack, electrical``, with
``clocks`` passing (21 of 21) and every other figure as below. Its ``--record`` wrote
``runs/signoff.csv``, committed with this record.

Passed: ``design``, ``size`` (27,782 cells), ``structure``, ``bench`` (16 of 16, latency 4,105
cycles), ``equiv``, ``crossings``, ``coverage``, ``antenna`` (0 nets), ``placement``,
``parasitics``, ``corners``, ``grid``, ``constrained``, ``sdc``, ``exceptions``, ``macros``,
``routing`` (0 violations, 0 opens of 44,402 signal nets, 0 shorts), ``power`` (221.2 mW),
``ir``, ``gatesim`` (24 of 24), ``lvs`` (26 of 26: 691,781 instances, 44,745 nets and 47 ports
compared), ``rtl``, ``mutants``, ``drc`` (591 rules and density, 0 markers; the kit pads'
906 Pad.fR markers noted and not counted; extra rules left out), ``goals`` (500 words a
kilocycle, latency 4,105 cycles).

Worst path of each mode
-----------------------

===============  ====================  =================================================================
mode, corner     slack                 path
===============  ====================  =================================================================
func, slow       setup -0.350 ns       ``u_core.count[8]_reg/Q`` through the peak finder's list-entry
                 (10 of 16,381         write decode to ``u_core.u_peak.g_list[1].g_entry[28]``
                 endpoints, 2.16 ns)   ``.u_gate.u_cell_copy_2/GATE``: its last stage, an
                                       ``sg13g2_o21ai_1`` on the entry's gate copies, takes 2.4 ns
                                       at 2.95 ns of slew (read in the ECO's own timing)
func, slow       next misses           ``u_core.keep_reg/D`` -0.336 ns (the list compare),
                                       ``u_core.u_corridor.step_1_q[6]_reg/D`` -0.277 ns (the
                                       readout geometry multiplexer), the other copies of the two
                                       entries' gates -0.279 to -0.084 ns
func, slow       hold +0.094 ns        ``g_ram[0].bist_addr_q[2]`` to ``g_ram[1]``'s ``A_BIST_ADDR[2]``
func, typical    setup +3.69 ns,       the same hold path
                 hold +0.053 ns
func, fast       setup +4.59 ns,       the same hold path
                 hold +0.021 ns
shift, slow      setup +1.93 ns,       ``rst_n`` to a table row's clock gate; hold ``rx_b[5]`` to
                 hold +0.134 ns        ``g_ram[0].din[5]``
shift, fast      hold +0.064 ns        ``g_bank[2].read_data_q[13]`` to ``entry_table[1018]`` (scan
                                       data)
bist             as ``func``           setup -0.350 ns (10 of 16,314 endpoints), hold met
===============  ====================  =================================================================

Output setup +2.88 ns at slow and output hold +0.114 ns at fast (``tx_data[5]``); recovery and
removal pass in every mode and corner. The SPI request fields into ``rx_clk`` meet their 15 ns
bound (+1.22 ns in the ECO's own timing).

Other open items
----------------

``electrical`` (21 of 28): at slow 28 pins over the slew limit (worst 3.00 ns at
``fanout25325/A``) and 10 over capacitance (12 in ``shift``; worst 361 fF at
``fanout24071/X``, 333 fF at ``g_ram[0].read_data_q[12]``); 1 capacitance pin at typical in
``shift`` (325 fF); none at fast; fanout met. The ECO's polish round had left 26 items against
42 in its own count, but read setup -0.60 ns against -0.35 ns, and the stage kept the full
round's database.

``clocks``: clock-pin slew 106.9 ps at typical, none over; port skew 0.217 ns at slow in
``func`` (0.5 ns allowed), 0.552 ns in ``shift`` (1.2 ns allowed).

Power and drop
--------------

Virus power at typical 221.2 mW (217.8 mW at ``f9959ed``; this pass adds 273 gate copies with
their leaf buffers, the stage-4 registers and the ECO's buffers; the split of the increase among
them was not measured). Static drop fed from the placed pads, VDD
1.584% (19.0 mV at ``clkbuf_leaf_24_clk``, beside bank 1) and VSS 1.160% (13.9 mV), limit 1.6%:
0.016 points of margin on VDD, with the grid unchanged since the first full pass. The map is
``ir_vdd_fourth_pass.png``; the own map's ten worst points lie within 76 um of banks 1, 2 and 6
(the third pass's worst lay beside bank 1).

.. image:: ir_vdd_fourth_pass.png

Own checks
----------

``make signoff-checks`` (failed on one check):

==============  ======  ==================================================================
check           result  figure
==============  ======  ==================================================================
scan_shift      PASS    4 chains of 1,690, 1,689, 1,689 and 1,689 flops
clock_tree      FAIL    slow: ``func`` and ``bist`` 3.302 / 0.639 ns, ``shift`` 3.471 /
                        0.809 ns (skew over 0.6 ns; insertion within 3.5 ns); typical
                        and fast within both limits
tm2_spacing     PASS    0 TM2.bR violations
ir_map          PASS    VDD 19.01 mV (1.58%), VSS 13.92 mV (1.16%)
reset_xcheck    PASS    8,856 cycles, none with an unknown output
utilization     PASS    52.9%
==============  ======  ==================================================================

In ``shift`` the SPI output register is still the latest sink (3.471 ns, from 3.637 ns at
``f9959ed``, after its clock inverter moved to the SPI tree's root net); in ``func`` the latest
are the peak finder's entry-table registers (3.302 ns) and the earliest bank 2's registers
(2.663 ns).

The layout picture ``runs/layout_routed.png`` is this run's ``build/flow/final.png``.
