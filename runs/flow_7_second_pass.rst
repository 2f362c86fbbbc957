Second pass: repair on global routes, stronger clock leaves
===========================================================

A run of the flow at commit ``2708639`` (RTL of ``c21f42a``) from synthesis to routing in the
working build, judged by ``signoff run signoff/htt.toml --only
slack,clocks,electrical,routing,antenna -j 8`` on the routed database (``build/signoff/second``).
Finish, views and the decks were not run on it, so this pass has no GDS; the first full pass
stands as the signed record.

Changes, each from a miss of the first full pass
------------------------------------------------

==========================================  =====================================================
miss in the first full pass                 change
==========================================  =====================================================
clock-pin slew 308 ps on 783 pins           gate leaf buffers and the last balance stage
                                            ``sg13g2_buf_8`` instead of ``sg13g2_buf_4``
fanout 16 on the SPI clock's root           every clock net over 8 loads split by location
                                            behind its own buffer (2 buffers)
output hold -0.45 ns on ``tx_data``         two delay stages at each transmit pad, marked
                                            ``dont_touch`` so that setup repair keeps them
setup -6.31 ns, hold -0.41 ns after         the global-route stage repairs design, setup and hold
routing                                     on the global routes, in two rounds
7,557 Metal2 minimum-area                   the ECO stage copies the routed database instead of
                                            writing it after extraction
==========================================  =====================================================

Flow figures
------------

All at slow in ``func`` unless named; the flow's reports now include the ``path delay`` group.

==================================  ===================  ===================
figure                              first full pass      second pass
==================================  ===================  ===================
tree, placement estimate: skew      0.31 ns              0.28 ns
tree, placement estimate: latest    3.45 ns              3.35 ns
global route, before repair         -1.24 ns (registers  -0.92 / -0.76 ns
(setup / hold)                      only) / -0.71 ns
global route, after repair          no repair            -3.37 / +0.09 ns
                                                         (fast hold -0.69 ns)
routed and extracted                -1.36 / -0.36 ns     -3.61 / -0.23 ns
(setup / hold)                      (registers only)     (fast hold -0.50 ns)
global-route time                   7 minutes            23 minutes
detailed route with antenna rounds  38 minutes           62 minutes
==================================  ===================  ===================

The first repair round on the global routes reached +0.18 ns setup; legalizing its cells in
the crowded spine then left a few nets of the vote unit long, and the second round did not
recover all of them: the worst path after it runs through ``_42114_`` (``sg13g2_xnor2_1``) driving
881 fF into ``u_core.g_bank[3].u_bank.vote_addr[2]_reg``.

Sign-off figures
----------------

=====================================  ==============================  ==============================
item                                   first full pass                 second pass
=====================================  ==============================  ==============================
setup, slow (func, bist)               -6.31 ns, 120 endpoints,        -4.89 ns, 147 endpoints,
                                       142.9 ns in all                 120.3 ns in all
hold, func (slow / fast)               -0.41 / -0.34 ns                -0.20 / -0.37 ns,
                                                                       23 endpoints at fast
hold, shift (slow / fast)              -0.37 / -0.33 ns, 51 and 109    -0.13 / -0.37 ns, 8 and 21
                                       endpoints                       endpoints
output hold on tx_data                 -0.45 ns                        passes
slack items passing                    40 of 60                        49 of 60
clock-pin slew at typical              308 ps on 783 pins              313 ps on 82 pins
port skew in shift                     passes                          1.81 ns over 1.2 ns at slow
                                                                       (25 registers, bank 6
                                                                       ``fetch_addr``)
slew at slow                           559 pins, worst 7.88 ns         595 pins, worst 11.58 ns
capacitance at slow                    68 pins                         48 pins
fanout                                 SPI clock root 16; 73 in shift  72 in shift (worst 53)
antenna                                passes                          1 net (ratio 410 at a clock
                                                                       gate's scan enable)
routing rules                          7,557 Metal2, 1,604 Metal3,     passes: no minimum-area or
                                       727 Metal4 minimum-area;        spacing marker, ports at
                                       3 Metal2 spacing                Metal5
=====================================  ==============================  ==============================

Reading
-------

The clock, transmit and hold changes did what they were for: the transmit outputs meet hold,
clock-pin slew misses fell from 783 pins to 82, the SPI clock's fanout miss is gone, and the
hold misses fell to a few dozen endpoints. Setup and slew did not improve: the global-route
repair adds cells to the spine, which is the most crowded band of the chip, and the legalizer
moves them and their neighbours far enough to leave long nets on weak gates. The next run
needs room in the spine (a lower placement density there, or the vote unit's bank-side
registers placed next to their banks) and a last ``repair_design`` after the final
legalization, before routing. The port-skew miss in ``shift`` is new: the bank 6 address
registers sit 1.8 ns late behind the balance chains of the shift-mode tree.
