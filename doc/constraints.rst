Timing constraints
==================

The chip is timed in three sign-off modes, ``func``, ``shift`` and ``bist``.
Each mode has one SDC file that sets its clock period, sources the common
files for the clocks and the interfaces, and holds the mode pins by case
analysis. The flow, sign-off and your own OpenSTA sessions all read the same
files, from the project root.

=============================  ==============================================================
File                           Contents
=============================  ==============================================================
``constraints/clocks.sdc``     clocks, uncertainty, derates, propagation after the tree
``constraints/rx.sdc``         receive port budgets and drivers
``constraints/tx.sdc``         transmit port budgets and board loads
``constraints/spi.sdc``        SPI port budgets and the ``rx_clk``/``spi_clk`` crossings
``constraints/control.sdc``    ``rst_n`` and ``spi_cs_n`` as asynchronous inputs, pin drivers
``constraints/func.sdc``       mode ``func``
``constraints/shift.sdc``      mode ``shift``, with the tester budgets
``constraints/bist.sdc``       mode ``bist``
=============================  ==============================================================

Modes
-----

======  =================  ==========  ==========  ============  ==========================================
Mode    ``rx_clk`` period  test_mode   scan_en     BIST_EN regs  What is timed
======  =================  ==========  ==========  ============  ==========================================
func    10 ns              0           0           0             frames, SPI, crossings, BIST enable paths
shift   40 ns              1           free        free          scan shift and capture
bist    10 ns              0           0           1             March C- on every macro port
======  =================  ==========  ==========  ============  ==========================================

In ``shift`` the scan enable is left free, so that both the shift paths and the
capture paths are timed for setup and hold. The SPI domain then runs on
``rx_clk`` through ``htt_clock_mux``, and the paths between the SPI flops and
the core flops are timed as ordinary ``rx_clk`` paths (the design review, R4).
The specification's mode table gives ``scan_en`` = 1 for the shift itself,
which is one of the two cases timed here.

The BIST enable registers are the flops that drive ``BIST_EN`` of the macros:
``bist_en_q`` in each bank (``u_core.g_bank*.u_bank.bist_en_q_reg``) and the
one that synthesis keeps of the three buffers' (``u_core.u_buffer.g_ram*.bist_en_q_reg``).
The controller's own ``u_core.bist_en_reg`` is not held, so its paths to these
registers and to the banks' BIST clock-gate enables are timed at 10 ns in
``func`` and, to the registers, in ``bist``.

Clocks
------

=============  ========================  ===========================================
Clock          Source                    Notes
=============  ========================  ===========================================
``rx_clk``     port ``rx_clk``           core clock, period set by the mode file
``spi_clk``    port ``spi_clk``          100 ns in every mode, no sinks in ``shift``
``tx_clk``     port ``tx_clk``           generated from ``rx_clk``, divide by 1
=============  ========================  ===========================================

Every clock has 0.3 ns of setup and 0.05 ns of hold uncertainty. Cell and net
delays are derated by 5% early and late. The clocks are ideal until the flow
sets ``::clock_tree_built`` to 1 after the tree is built and reads the SDC
again, and sign-off reads it with that variable set. From then on every clock,
``tx_clk`` included, is propagated, so ``tx_clk`` carries the real delay from
the ``rx_clk`` pin through the clock net and the output pad.

The SPI clock mux is one ``sg13g2_mux2_2`` cell
(``u_core.u_regs.u_spi_clock_mux.u_cell``). OpenSTA keeps the timing arc of the
unselected input even when the select is a constant, so each mode disables the
arc of the clock that it does not use. Without that, ``rx_clk`` would also
clock the SPI domain in ``func`` and ``bist``, and ``spi_clk`` would in
``shift``.

Receive port
------------

``rx_a``, ``rx_b`` and ``rx_frame`` have an input delay of 4.5 ns max and
1.0 ns min against ``rx_clk`` at its pin. Each input, ``rx_clk`` included, is
driven by an ``sg13g2_buf_4``.

For setup, the data arrive at most 4.5 ns plus the input pad (about 0.8 ns at
the slow corner) after the clock edge at the pin, and the capture flop sees the
next edge after the tree's insertion delay (3.2 ns in the architecture plan).
That leaves about 7 ns. For hold, the data can change 1.0 ns plus the pad after
the edge, while the capture flop sees that edge up to 3.2 ns later with the
late derate and 0.05 ns of uncertainty. About 2.3 ns of delay must therefore be
added on each receive input at the slow corner, which the setup room allows.

Transmit port
-------------

``tx_data`` and ``tx_frame`` have an output delay of 4.0 ns max and 0.0 ns min
against ``tx_clk`` at its pin. ``tx_clk``, ``tx_data`` and ``tx_frame`` carry a
10 pF board load.

The ``tx_clk`` pad is driven from the root of the clock net, while the data
leave flops at the leaves of the tree. Both go through an
``sg13g2_IOPadOut30mA``, which takes 4.08 ns rising and 3.91 ns falling at
10 pF and slow. The data therefore lag ``tx_clk`` at the pins by the insertion
delay below the clock pad (about 2.6 ns), the clock-to-output of the flop
(about 0.4 ns) and the derates, about 3.5 ns in the worst setup case. The data
must be at the pin 10 - 4.0 - 0.3 = 5.7 ns after the ``tx_clk`` edge, so about
2 ns remain. In the worst hold case the data lag the clock by about 2.3 ns,
so the receiver's 0.0 ns hold is met without added delay.

The 10 pF load is above the output pads' Liberty maximum capacitance (2.6 pF
for ``sg13g2_IOPadOut30mA`` and 2.1 pF for ``sg13g2_IOPadOut16mA`` at slow),
but inside their delay tables. The outside pins of these pads are listed as
board loads in the sign-off configuration (the design review, DR13).

The flow's ECO stage leaves the transmit outputs out of its own setup and hold
repair, by a false path in the stage's scratch constraints that the sign-off
SDC does not hold. The stage loads the three corners in one session, and there
the forwarded ``tx_clk`` takes the fast corner's latency against the slow
corner's data: its output paths read -0.46 ns on the ECO of 6913c1a where the
sign-off command, timing one corner at a time, read +2.69 ns. These paths run
through the pads' hold delays, which the flow keeps untouched, so the stage
could not change them; sign-off judges them (+2.69 ns of setup and +0.127 ns
of hold at fast on the third full pass).

OpenSTA's ``check_setup`` lists the ``tx_clk`` port as an unconstrained
endpoint, because the port carries a generated clock and no output delay.
No output delay is set on it, since that would time the clock as data.

SPI port
--------

The SPI port runs in mode 0 at up to 10 MHz, so the period is 100 ns and each
phase 50 ns. The budgets below are set against ``spi_clk`` at its pin in
``func`` and ``bist``.

============  ================  ===============  ==========  ===========================================
Pin           Launch            Sampled          ns          Derivation
============  ================  ===============  ==========  ===========================================
``spi_mosi``  master, falling   chip, rising     0 to 20     master clock-to-out and board up to 20 ns,
                                                             leaving 30 ns for the pad and the setup
``spi_miso``  chip, falling     master, rising   -10 to 20   master setup and board up to 20 ns, master
                                                             hold up to 10 ns after its rising edge
============  ================  ===============  ==========  ===========================================

``spi_miso`` comes from the only falling-edge flop of the chip, so it has half
a period, less 20 ns, for the clock insertion, the clock-to-output and the
``sg13g2_IOPadOut16mA`` pad into 10 pF. Its hold check has half a period of
margin by construction. ``spi_clk`` and ``spi_mosi`` are driven by an
``sg13g2_buf_4`` and ``spi_miso`` carries the same 10 pF board load as the
transmit port.

Crossings
---------

Every path between ``rx_clk`` and ``spi_clk`` is bounded with
``set_max_delay -ignore_clock_latency`` of 10 ns in each direction, except the
held request fields into ``rx_clk``, which are bounded at 15 ns (below), and its
hold check is removed with ``set_false_path -hold``. No clock groups and no full
false paths are used, so that a crossing keeps a bound.

From the SPI domain, the request toggle and the held direction, address and
data leave their flops at the same ``spi_clk`` edge. The toggle reaches the
first stage of ``u_request_sync`` and the core loads the held fields two
``rx_clk`` edges later at the earliest, that is at least 20 ns after the
launch. Counted from the toggle's own arrival at the first stage, the clock
latencies cancel, and the held fields have two ``rx_clk`` periods. They were
bounded at 10 ns up to commit f9959ed, whose sign-off read -0.338 ns on the path
from the address register ``u_core.reg_entry[1]_reg`` through the track-list
read multiplexer to ``u_core.u_regs.read_data_q[27]_reg``; the bound is now
15 ns, which leaves 5 ns of the 20 for the skew between the launching registers
and the clock uncertainty. The sign-off setting ``max_delay_ns`` (the longest
``set_max_delay``) is 15 ns to match. The toggle itself keeps 10 ns.
Into the SPI domain, the read data and the acknowledge toggle leave their
``rx_clk`` flops at the same edge, and the data are loaded at SPI edge 24 only
after the acknowledge has passed two ``spi_clk`` edges, so 10 ns is far inside
the 100 ns SPI period.

==================================  ==============  =======================================
From                                Scheme          To
==================================  ==============  =======================================
request toggle                      synchronizer    ``u_core.u_regs.u_request_sync``
held direction, address, data       qualified       ``rx_clk`` registers and table clock gates
acknowledge toggle                  synchronizer    ``u_core.u_regs.u_spi.u_ack_sync``
core-alive flag                     synchronizer    ``u_core.u_regs.u_spi.u_alive_sync``
held read data                      qualified       SPI shift register at edge 24
``rst_n``                           reset           ``u_core.u_reset_sync`` (func, bist)
``rst_n``, ``spi_cs_n``             other           SPI-domain flops (func, bist)
``rst_n``                           other           every flop (shift)
==================================  ==============  =======================================

Synthesis names a flop after the highest-level net on its output, so some of
the names in the sign-off configuration are not those of the RTL register. The
six low address flops of the request appear as ``u_core.reg_list`` and
``u_core.reg_entry``, the MISO flop as ``core_spi_miso`` and the BIST
controller's enable register as ``u_core.bist_en_reg``. If a change of the RTL renames one of these
nets, sign-off stops on a name that matches nothing, and you must correct the
name in the constraints or the configuration.

Asynchronous inputs
-------------------

``rst_n`` and ``spi_cs_n`` have an input delay of 0.0 ns, so that each has a
reference at its pin, and a ``set_max_delay -ignore_clock_latency`` of 10 ns
with ``set_false_path -hold``.

``rst_n`` asserts asynchronously and is released into ``rx_clk`` through
``u_reset_sync``. In the SPI domain a transfer is served if ``rst_n`` rises at
least 10 ns before its first ``spi_clk`` edge, and ignored if ``rst_n`` rises
after that edge. ``rst_n`` must not rise in the 10 ns before the first edge,
which is the bound set on it here. The first ``spi_clk`` edge follows the
falling edge of ``spi_cs_n`` by half a period. In ``shift`` the reset reaches
every flop directly, and 10 ns is a quarter of the scan period. ``spi_cs_n``
releases the SPI transfer logic 50 ns before the first ``spi_clk`` edge, so a
10 ns bound leaves the recovery check clear of that edge.

Scan shift
----------

``rx_clk`` runs at 40 ns (25 MHz) and ``test_mode`` is held at 1. The tester
drives and strobes the remaining pins against ``rx_clk`` at its pin with the
receive port's window.

=============  =========  ===============================
Pin            Direction  Budget
=============  =========  ===============================
``scan_en``    in         1.0 to 4.5 ns
``spi_mosi``   in         1.0 to 4.5 ns
``spi_miso``   out        0.0 to 4.0 ns, 10 pF
=============  =========  ===============================

The scan inputs on ``rx_a[3:0]`` and the scan outputs on ``tx_data[3:0]`` keep
their functional budgets. ``spi_cs_n`` reaches no flop in this mode, because
the SPI transfer reset is bypassed to ``rst_n``.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC.

=====================  ==========================================  ==================================================
File                   Exception                                   Reason
=====================  ==========================================  ==================================================
``func.sdc``           case analysis ``test_mode`` = 0             scan, reset bypass and clock mux out of the way
``func.sdc``           case analysis ``scan_en`` = 0               scan flops take functional data
``func.sdc``           case analysis macros' BIST enable regs = 0  BIST starts only under soft reset
``bist.sdc``           case analysis ``test_mode``, ``scan_en`` 0  BIST runs in the functional clocking
``bist.sdc``           case analysis macros' BIST enable regs = 1  macros on their BIST ports
``shift.sdc``          case analysis ``test_mode`` = 1             SPI domain on ``rx_clk``, macros disabled
``shift.sdc``          disabled arc A0 to X of the SPI clock mux   ``spi_clk`` not selected
``spi.sdc``            disabled arc A1 to X of the SPI clock mux   ``rx_clk`` not selected
``spi.sdc``            max delay 10 ns, both directions            crossings, see above
``spi.sdc``            false path ``-hold``, both directions       no phase relation between the clocks
``control.sdc``        max delay 10 ns from ``rst_n``              asynchronous reset
``control.sdc``        max delay 10 ns from ``spi_cs_n``           asynchronous transfer reset
``control.sdc``        false path ``-hold`` from both              removal against an unrelated clock
=====================  ==========================================  ==================================================

There is no multicycle path and no false path inside one clock.

Checking the constraints
------------------------

``signoff run signoff/htt.toml --early build/flow/synth.v`` (or the placed
database) reads every mode at every corner and checks the budgets against the
limits, ``check_setup``, the exceptions and their reasons. ``signoff run
signoff/htt.toml --only crossings`` checks the crossing entries against the
netlist of a linked database.

To look at a mode yourself, read the slow Liberty files of the standard cells,
the I/O pads and both SRAM macros into ``sta``, read and link the netlist, set
``::clock_tree_built`` if you want propagated clocks, and read the mode file.
``check_setup -verbose`` should then list only ``tx_clk``, and no warning of a
name that is not found should appear.
