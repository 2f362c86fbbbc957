Third pass: horizontal room in the logic bands
==============================================

A run of the flow at commit ``fab80b2`` (RTL of ``c21f42a``) from synthesis to routing in the
working build, judged by ``signoff run signoff/htt.toml --only
slack,clocks,electrical,routing,antenna -j 8`` on the routed database (``build/signoff/third``).
The finish stage then streamed and filled its GDS (Activ 36.0%, GatPoly 15.5% by the fill
report), and a second run of the command, ``--only
lvs,equiv,rtl,structure,crossings,gatesim,power,ir -j 6`` (``build/signoff/third_b``), passed all
eight checks: LVS 26 of 26, equivalence, the RTL match, structure, crossings, the gate-level
bench (24 of 24), power and static drop. The sign-off DRC was not run on it. The part of the
deck that had found the first full pass's 53,048 minimum-area markers (the ``extra5.drc`` that
the command wrote for that run: minimum area, enclosure, fill and slit rules) was run by hand
with KLayout on this GDS: 0 errors in 35 minutes, so keeping the router's patches cleared
M2.d, M3.d and M4.d.

Change
------

On the second pass the worst setup path ran through a net of 409 um in the spine that the
router drew at 881 fF, and global routing needed 23 extra iterations. The spine's horizontal
wires use Metal3 and Metal5, of which the logic bands held back 0.5 and 0.15. They now hold
back 0.35 and none; Metal2 and Metal4 keep 0.65 and 0.15. The trunk's non-default rule covers
Metal2 to Metal5.

Figures
-------

==================================  ===================  ===================
figure (flow, slow, func)           second pass          third pass
==================================  ===================  ===================
global-route extra iterations       23                   8
global-route wire length            6.02 m               5.71 m
global route before repair          -0.92 / -0.76 ns     -1.06 / -0.43 ns
(setup / hold)
global route after repair           -3.37 / +0.09 ns     -0.55 / +0.13 ns
routed and extracted                -3.61 / -0.23 ns     -0.73 / -0.28 ns
(setup / hold)
detailed route with antenna rounds  62 minutes           26 minutes
==================================  ===================  ===================

=====================================  ==============================  ==============================
sign-off item                          second pass                     third pass
=====================================  ==============================  ==============================
setup, slow (func, bist)               -4.89 ns, 147 endpoints,        -1.57 ns, 96 endpoints,
                                       120.3 ns in all                 49.3 ns in all
hold, func (slow / fast)               -0.20 / -0.37 ns                -0.25 / -0.15 ns, 4 and 12
                                                                       endpoints
hold, shift (slow / fast)              -0.13 / -0.37 ns                -0.08 / -0.001 ns, 3 and 1
                                                                       endpoints
slack items passing                    49 of 60                        50 of 60
clock-pin slew at typical              313 ps on 82 pins               218 ps on 53 pins
port skew                              1.81 ns in shift                passes
slew / capacitance at slow             595 / 48 pins                   516 / 40 pins, worst 5.79 ns
fanout in shift                        72 (worst 53)                   72 (worst 53)
antenna                                1 net                           passes
routing rules                          pass                            pass
=====================================  ==============================  ==============================

The worst setup path now starts at buffer 0's read register and ends in the corridor filter
(``u_core.u_buffer.g_ram[0].read_data_q[26]_reg`` to ``u_core.u_corridor.threshold_1_q[4]_reg``).
The worst hold misses are at buffer 0's data inputs (``din[4]`` to ``A_DIN[4]``). The worst
slew is on the corridor filter's clock-gate scan enables, and the shift-mode fanout misses
are on two buffers of the scan enable's tree (53 and 39 loads), which the repair stages leave
alone because every mode but ``shift`` holds that net constant.

Power and drop
--------------

=============================  ===================  ===================
figure                         first full pass      third pass
=============================  ===================  ===================
virus power, typical           211.3 mW             217.1 mW
clock power                    17.0 mW              22.5 mW
static drop, VDD               17.7 mV (1.47%)      18.5 mV (1.55%)
static drop, VSS               13.3 mV (1.11%)      13.2 mV (1.10%)
=============================  ===================  ===================

The stronger clock leaves and the balance stages of ``sg13g2_buf_8`` added 5.5 mW of clock
power, and the VDD drop rose to 1.55% of the 1.6% limit, with the same hot spot in the spine
beside bank 1 (1565, 1591 um; ``ir_vdd_third_pass.png``). The grid is unchanged. With 0.05
points left, the next change to the load or the grid needs the denser TopMetal mesh over the
spine named in the first full pass's record.

.. image:: ir_vdd_third_pass.png
