Fourth pass: the corridor's stage 4, the gate groups' span and the ECO's polish round
=====================================================================================

Trials of the fourth pass (2026-12-26). Timing is the ECO's own on its extraction read at each
corner's capacitance (``runs/flow_9_eco.rst``), at slow in ``func`` unless named, or the
sign-off command's where it says so.

What the reports asked for
--------------------------

The sign-off run of the ECO of ``f9959ed`` (``flow_9_eco.rst``) left three groups of setup
misses at slow, read from its ``timing/func/slow_1p08V_125C/setup.rpt``:

* 32 transmit registers behind the corridor filter's keep decision (-0.754 ns,
  ``u_core.u_corridor.bin_3_q[31]_reg`` to ``u_core.u_tx.second_half_q[14]_reg``): the
  32-entry list compare, then 1.3 ns of ``sg13g2_buf_16`` repeaters across the core;
* the SPI address into the register read multiplexer under the 10 ns crossing bound (-0.338 ns,
  ``u_core.reg_entry[1]_reg`` to ``u_core.u_regs.read_data_q[27]_reg``, through nine
  ``sg13g2_buf_1`` of the placement stage's fanout tree);
* three table-row clock-gate enables from the same address (-0.048 ns).

The changes:

* RTL (``85de1a8``): the corridor filter registers its keep decision and the word (stage 4)
  before the transmit unit. The latency grows from 4,104 to 4,105 cycles, inside two frames
  plus at most ten cycles; model, bench, cases and documents follow.
* SDC (``85de1a8``, ``363ed33``): the held request fields are bounded at 15 ns, not 10
  (``doc/constraints.rst``, Crossings); the toggle keeps 10 ns.
* Tree (``cc0d983``): a clock gate's registers are split into groups no wider than 400 um
  (half-perimeter), not only into groups of eight. The table rows' far registers read 215 to
  252 ps of clock slew at typical behind their leaf buffers on the runs of ``992591c`` and
  ``f9959ed``.
* ECO (``cc0d983``, ``c760e58``): the clock inverter of the SPI output register moves up the SPI
  tree; a polish round (driver buffers and hold repair alone) runs on the extracted result of
  the full round; a round is judged by slew and capacitance misses without fanout, and a driver
  buffer takes at most eight loads.

Polish round on the ECO of ``f9959ed``
--------------------------------------

The polish round alone (``ECO_ROUNDS=0``) on the final database of ``f9959ed``, in a clone of
that commit with the ECO script of ``cc0d983``: 9 nets over a limit (2 buffers moved to their
drivers, 7 added), 41 hold buffers, 99 nets rerouted with 45,493 cells held, 0 router markers
and 0 antenna nets after four antenna rounds. The ECO read setup -0.75 to -0.65 ns and fast
hold +0.01 to +0.03 ns, but counted 346 open items against 311 and dropped the round: its
count took fanout with the antenna diodes as loads, and the rerouted nets had new diodes.

The round's database judged by ``signoff run --only slack,clocks,electrical``:

====================================  ===========================  ===========================
item                                  ECO of ``f9959ed``           with the polish round
                                      (whole sign-off)
====================================  ===========================  ===========================
setup at slow                         -0.754 ns, 40 endpoints      -0.651 ns, 39 endpoints
hold, worst corner                    +0.010 ns (fast)             +0.034 ns
slew / capacitance pins at slow       6 / 4                        2 / 2
slew / capacitance pins at typical    0 / 2                        0 / 0
capacitance pins at fast              1                            0
clock-pin slew at typical             228 ps on 19 pins            215 ps on 29 pins
====================================  ===========================  ===========================

The two slew pins left are macro data inputs (``g_ram[2]`` ``A_DIN[13]`` 0.618 ns against
0.595 ns) and the two capacitance pins register outputs (313 and 305 fF against 300 fF), on nets
that the round itself changed and timed by wire load. ``c760e58`` then judged rounds without
fanout and limited a driver buffer to eight loads.

Stage 4 with the earlier tree (working build)
---------------------------------------------

The RTL and SDC of ``363ed33`` with the tree of ``85de1a8`` (gate groups by count alone) and the
ECO of ``cc0d983``, in a working build. Global routing read +0.20 ns into the new keep register
and no register-to-register setup miss. The routed database read -1.35 ns (TNS -38.4): the
corridor's stage-1 registers behind the readout geometry multiplexer (``offset_1_q``,
``step_1_q``) at -1.35 to -0.81 ns, the keep register at -0.85 ns, and the SPI read data at
-0.76 ns under the new 15 ns bound: 15.39 ns of path where the run of ``f9959ed`` had 10.01 ns,
since the placement stage's repair, which meets each bound at its own estimates, had 15 ns to
fill.

=========================  ==========  ==========  =========================================
database                   setup WNS   hold WNS    worst endpoints
=========================  ==========  ==========  =========================================
routed                     -1.35       -0.09       ``offset_1_q[3]`` -1.35, ``keep_reg``
                                                   -0.85, ``read_data_q[9]`` -0.76
full round (kept)          -0.41       -0.08       peak list-entry clock-gate enable
                                                   (``g_list[1].g_entry[3]``) -0.41,
                                                   ``keep_reg`` -0.37, ``offset_1_q[15]``
                                                   -0.13; SPI read data +1.02
polish round (dropped)     -0.44       +0.04       TNS -0.64 against -1.89
                                       (fast)
=========================  ==========  ==========  =========================================

The full round upsized 54 clock drivers, buffered 68 nets over a limit (27 buffers moved, 41
added), clocked 76 capture registers one stage later and 6 launch registers earlier, and
rerouted 1,419 nets. The SPI output register's clock inverter moved from a leaf of the SPI tree
to its root net. The polish round put hold at every corner back above zero but lost 30 ps of
setup, and the rule (no more than 10 ps of setup lost) dropped it. The stage took 106 minutes
beside two other runs.

Pre-layout sign-off of the RTL
------------------------------

``signoff run --only design,bench,coverage,mutants,equiv,rtl,structure,crossings,sdc,constrained,exceptions``
on the RTL and synthesized netlist of ``cc0d983`` (the routed database of the working build
above as the layout): all 11 passed. The bench ran 16 of 16 items with ``latency_cycles 4105``
and ``words_per_kcycle 500``.

Gate groups by span, at global routing
--------------------------------------

The tree of ``cc0d983`` on the same placement: 981 gate copies against 708, global-route skew
0.545 ns against 0.562 ns, latest sink 3.325 ns (``g_ram[2].read_data_q[8]``) against 3.289 ns
(a table row), setup into the keep register +0.20 ns. The fourth full pass
(``signoff_4_clean_checkout.rst``) repeats this global routing to the last digit.
