Clean checkout of 1e82c63: make signoff on the flow of df5135b, to GDS and the full sign-off
============================================================================================

``make signoff`` ran in a fresh clone of ``1e82c63`` under ``/var/cache``, its ``build`` a link to
an empty folder, on 15 cores, from 21:48:44 to 23:57:03 UTC on 2026-12-27. Between ``df5135b``
and ``1e82c63`` only the README and the records under ``runs/`` change, so every stage ran the
committed flow of ``df5135b``, the flow that the eighth pass (``signoff_12_eighth_pass.rst``)
took from a seeded build. Beside it ran two KLayout antenna runs of four threads each
(``drc_1_antenna_decks.rst``) during synthesis to detailed routing, and one CI run of ``46ea437`` during finish and the views.

``make signoff`` exited 0, the sign-off command and every own check passing.

Time
----

* Synthesis to global routing: 9.4 minutes (synthesis 17 s, placement 73 s, the tree stages
  120 s, global routing 265 s).
* Detailed routing, 8 threads: 30.6 minutes (1,836 s).
* ECO, two rounds (full, upsizing): 43.4 minutes (2,601 s).
* Finish (fill, seal ring, GDS): 6.8 minutes (406 s).
* Views, one session a corner: 1.8 minutes (47, 32 and 31 s).
* The sign-off command, ``-j 8``: 31.0 minutes (23:20:44 to 23:51:43); its slowest checks were
  ``drc`` (1,857 s), ``mutants`` (1,333 s) and ``lvs`` (1,224 s), run side by side.
* The own checks (``make signoff-checks``): 5.3 minutes.
* In all 128.3 minutes.

Identity with the eighth pass
-----------------------------

The global-routing, routed and final databases are identical byte for byte to those of the
eighth pass (MD5 ``269c9107...`` for ``grt.odb``, ``df05004c...`` for ``route.odb``,
``903ccf27...`` for ``final.odb``), as are ``final.def`` and the layout picture. The filled GDS
differs from the eighth pass's only in the date fields of its headers (the library's one record
and 423 structures' records; every other record equal, compared record by record). The ECO's log
is the eighth pass's line for line, time stamps aside: 1,179 open items on the routed database
(worst setup -1.95 ns), 14 after round 1 (-0.09 ns), none after round 2. ``runs/signoff.csv`` as
this run wrote it equals the committed one, so the figures of the README's table stand for this
run as for the eighth pass. The IR maps and the layout picture that this run wrote equal the
committed ``ir_vdd.png``, ``ir_vss.png`` and ``layout_routed.png`` (MD5 compared). The ECO
session again left a congestion report under a name of one control character in the clone's
root (README, Known weaknesses).

Verdict
-------

``signoff run signoff/htt.toml -j 8 --record --out build/signoff/full``, ``signoff`` 1.6d, with
``signoff/pending`` empty::

    SIGNOFF PASS htt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Worst paths in each mode (``slack`` check):

* ``func``, slow: setup +0.243 ns, ``u_core.u_peak.count_first_reg/Q`` to
  ``u_core.track_status[22]_reg/D``; hold +0.125 ns, ``rx_b[2]`` to
  ``u_core.u_buffer.g_ram[0].u_sram.din[2]_reg/D``.
* ``func``, typical: setup +4.007 ns, ``u_core.readout_list_reg/Q`` to
  ``u_core.u_corridor.match_4_q[14]_reg/D``; hold +0.134 ns,
  ``u_core.g_bank[0].u_bank.read_data_q[23]_reg/Q`` to bank 0's ``B_DIN[23]``.
* ``func``, fast: setup +4.702 ns, ``rx_b[0]`` to ``u_core.u_buffer.g_ram[0].u_sram.din[0]_reg/D``
  (output setup +4.563 ns, ``core_tx_data[2]_reg/Q`` to ``tx_data[2]``); hold +0.062 ns,
  ``u_core.u_buffer.g_ram[0].bist_addr_q[5]_reg/Q`` to buffer memory 1's ``A_BIST_ADDR[5]``.
* ``shift``: setup +0.753 ns at slow (+4.572 ns typical, +6.711 ns fast), ``rst_n`` to
  ``u_core.u_corridor.u_clock_gate.u_cell_copy_4/GATE``; hold +0.081 ns at fast,
  ``u_core.u_corridor.word_3_q[0]_reg/Q`` to ``u_core.kept_word[1]_reg/SCD`` (+0.142 ns typical,
  +0.125 ns slow).
* ``bist``: the paths and slacks of ``func`` at each corner.
* Output hold: +0.128 ns at fast (``tx_data[10]``), +0.427 ns typical, +1.020 ns slow.

Other figures:

* 75,783 endpoints timed, 18 exceptions; ``electrical`` 28 of 28 (no slew, capacitance or fanout
  pin over in any mode or corner).
* ``clocks``: clock-pin slew 84.867 ps at typical (limit 150 ps, 0 of 6,790 pins over); port
  skew at slow 0.211 ns on the 38 ``rx_clk`` port registers and 0.265 ns on the 5 ``spi_clk``
  ones in ``func`` and ``bist`` (limits 0.5 and 3 ns), 0.296 ns over every register in
  ``shift`` (limit 1.2 ns), the recorded ``port_skew_ns``.
* ``routing`` 6 of 6 (0 of 43,814 signal nets open, 0 violations, 0 shorts); ``antenna``
  0 nets; ``drc`` 0 markers from 591 KLayout rules and the density rules (the kit's extra rules
  not run in a design of over 10,000 cells; 906 Pad.fR markers inside the kit's pad cells not
  counted); ``lvs`` 26 of 26.
* ``power`` 218.1 mW at typical under the power virus (``test=workload``); ``ir`` VDD 1.527%
  (18.3 mV at (1238.66, 1545.68) um) and VSS 1.232% (14.8 mV) against 1.6%.
* Die 10,799,915 um2 (3829.92 x 2819.88 um), core 6,201,463 um2 (3049.44 x 2033.64 um);
  44,136 placed cells, 4,519,583 um of wire, 384,010 vias.

Own checks
----------

``make signoff-checks`` on this run (``build/checks/summary.txt``): all pass.

* ``scan_shift``: 4 chains of 1,698, 1,698, 1,697 and 1,697 flops shift both patterns on the
  final netlist.
* ``clock_tree``: insertion delay / skew at slow 3.140 / 0.518 ns in ``func`` and ``bist``,
  3.195 / 0.572 ns in ``shift``; typical 1.978 / 0.332 ns (``shift`` 2.007 / 0.361); fast
  1.318 / 0.231 ns (``shift`` 1.323 / 0.235); limits 3.5 and 0.6 ns.
* ``clock_trunk``: 1,620 of 1,683 um on Metal5 over the 3 trunk nets.
* ``tm2_spacing``: 0 TM2.bR violations. ``ir_map``: VDD 18.32 mV (1.53%), VSS 14.78 mV
  (1.23%). ``reset_xcheck``: 8,856 cycles, none with an unknown output. ``utilization``: 52.9%.
