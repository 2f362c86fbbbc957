ECO on the routed database
==========================

Trials of the ECO stage (``flow/eco.tcl``) on the third pass's routed database in the working
build (flow of ``fab80b2`` up to routing; it is the same database that the second full pass
rebuilt from a clean checkout). Timing is the ECO's own, on the extraction read back at each
corner's capacitance; on the routed database before any change it equals the sign-off
command's figures to the picosecond (-1.573 ns setup, -0.248 ns hold at slow).

Why the change had been switched off
------------------------------------

The first ECO (``flow_6_channels.rst``) extracted the routed wires in its own session, and the
detailed router then read the kept wires as 625,693 violations. Extraction reorders the wires
of the database it works on (a database written after it had also lost the router's
minimum-area patches). ``flow/extract.tcl`` now extracts in a session of its own, and the
stages that write a database read its SPEF. With that alone, the first trial's router
converged from 8,921 violations to 0 in four passes on the kept wires.

Why the flow's slack read better than sign-off's
------------------------------------------------

The flow's extraction of the third pass read -0.73 ns of setup where sign-off read -1.57 ns.
The sign-off command extracts with the kit's OpenRCX rules and the cut resistances of its drop
analysis, and scales the capacitance by 1.12 at slow and 0.88 at fast (its max and min RC;
the SPEF's ``C_UNIT``). The flow's rules were the platform's. The ECO now extracts as
sign-off does and reads the SPEF at each corner's scale; both read -1.573 ns on the same path.
The hand-off views and the own clock report take the same corner-scaled SPEFs.

Trials
------

===================================  ==============  ==============  ==============  =========
database (slow, ``func`` unless      setup WNS (ns)  setup TNS (ns)  hold WNS (ns)   open
named)                                                                               items
===================================  ==============  ==============  ==============  =========
routed (third pass)                  -1.570          -53.76          -0.250          845
                                                                     (fast -0.150,
                                                                     shift -0.080)
round 1, trial of ``d5d7219``        -1.760          -73.13          +0.080          363
                                     (shift -0.500)                  (fast +0.010)
round 1, clean checkout of           -1.930          -113.86         +0.140          350
``254fec7``                          (shift -0.840)                  (fast +0.030)
round 2, same run                    -5.940          -532.08         +0.090          276
                                     (shift +0.140)                  (fast +0.040)
round 1, trial of ``6913c1a``        -0.730          -25.81          +0.090          359
(working build)                      (shift +1.180)                  (fast +0.020)
===================================  ==============  ==============  ==============  =========

Open items are scenes with a setup or hold miss plus pins over a slew, capacitance or fanout
limit with every case analysis lifted. The trial's round 1 upsized 111 clock drivers, inserted
328 buffers in 308 nets for slew, capacitance and fanout (the scan enable's tree among them),
resized 50 cells and swapped pins on 56 for setup, inserted 72 hold buffers, and rerouted
1,076 nets with 43,488 cells locked; the router ended with 0 markers, and four rounds of
antenna repair took the 100 nets over the rule to none. Hold was met at every corner.

Setup got worse. The new buffers are timed by wire load until they are routed and extracted,
and repair chose ``sg13g2_buf_1`` and ``_2``: on the vote unit's row fanout and on the scan
enable's tree they came out at 1 to 1.9 ns of slew (``fanout27450``, 300 fF), which gave
-1.76 ns in ``func`` and -0.50 ns in ``shift`` (``scan_en`` to the SPI registers' scan enables).
Setup repair on the extracted wires could resize but not rebuffer (``RSZ-0075 makeBufferedNet
failed`` on every try), and stopped at -0.54 ns by its own estimate. The clock drivers had been
picked at slow (725 pins over 0.15 ns, against 53 over the limit at typical), and the skew at
slow rose from 0.54 to 0.71 ns.

Changes that followed, all in ``flow/eco.tcl``:

* the change runs in rounds (two), each on the previous round's extraction, so that the
  second repairs on routed new nets; the database with the fewest open items becomes
  ``final.odb``, and a round whose router stops or leaves markers is dropped;
* new buffers are ``sg13g2_buf_4`` or stronger;
* clock-pin slew is judged at typical, with 10 ps of margin (99 pins on the routed database);
* the SPI clock mux's ``rx_clk`` input moves up the tree (below);
* diodes go in ahead of detailed routing with a 30% ratio margin.

Test clock of the SPI domain
----------------------------

In ``shift`` the SPI registers take ``rx_clk`` through the clock mux, whose ``A1`` input hung on
the leaf net ``clknet_leaf_83_clk`` (2.57 ns at slow). With 0.72 ns from there to the SPI
registers they were the latest sinks, 3.71 ns against 3.07 ns for the rest, and the own clock
report's skew in ``shift`` was 1.09 ns. The ECO moves the input to the ancestor net whose arrival
plus those 0.72 ns comes nearest the other registers' mean, among nets with room for a load:
``clknet_5_24_0_clk``, which brings the SPI registers to 3.00 ns on the routed database.

The clean checkout of ``254fec7``
---------------------------------

``make signoff`` from a clean clone (started at ``06b6f05``; the clone was brought to
``254fec7`` while it routed, before its ECO stage began, and the two commits differ only in
``flow/eco.tcl``) ran both rounds. Round 1 moved the SPI clock mux's input (from
``clknet_leaf_83_clk`` to ``clknet_5_24_0_clk``), upsized 42 clock drivers (clock pins over
0.14 ns at typical; 13 drivers were already the strongest buffer), inserted 328 buffers for
slew, capacitance and fanout and 62 hold buffers, and rerouted 956 nets. Hold was met at every
corner (+0.14 ns at slow), but setup fell to -1.93 ns in ``func`` and -0.84 ns in ``shift``.
Round 2 inserted 176 more buffers and 17 hold buffers and rerouted 521 nets: hold stayed met
and ``shift`` setup recovered to +0.14 ns, but ``func`` setup fell to -5.94 ns (-532 ns in all),
and one net stayed over the antenna rule after five rounds of repair. The stage kept round 2,
since it counted open items alone (276 against 350 and 845).

The cause is in the buffers. With ``sg13g2_buf_1`` and ``_2`` barred, ``repair_design`` took
``sg13g2_dlygate4sd3_1``, a delay cell, as its smallest buffer for fanout: the worst path
(buffer 0's ``read_data_q[25]`` to the corridor filter's ``offset_1_q[6]``) runs through three of
them in a row (``fanout27826``, ``fanout27825``, ``fanout27814``, 2.0 to 2.4 ns each). Round 1's
worst path had one (``fanout27450``, 2.13 ns). The delay cells are now barred from everything
but hold repair, a round is kept only if it leaves no worse setup and no antenna miss as well as
fewer open items, and the stage runs one round.

Sign-off of that clean-checkout run
-----------------------------------

The run went on to the filled GDS, the views, ``signoff run signoff/htt.toml -j 8 --record``
and the own checks, in 197 minutes in all (the ECO's two rounds 103 of them). Its verdict:
``SIGNOFF FAIL htt (not signed off): 24 passed; failed: antenna; open: slack, clocks,
electrical``.

==========================  ===========================  ===========================================
item                        second full pass (34e0594)   clean checkout of 254fec7 (ECO round 2)
==========================  ===========================  ===========================================
setup, slow, func/bist      -1.573 ns, 96 endpoints      -5.942 ns, 340 endpoints, 527.8 ns in all
setup, shift                +0.26 ns                     +0.14 ns
hold, every mode            -0.248 ns (slow),            met: +0.094 ns (slow), +0.082 ns (typical),
                            -0.147 ns (fast)             +0.043 ns (fast)
clock-pin slew, typical     218 ps on 53 pins            312 ps on 23 pins
slew / capacitance, slow    516 / 40 pins                114 / 22 pins (worst 2.09 ns on buffer 0's
                                                         ``A_DIN[14]``, behind a delay cell)
fanout in shift             72 pins                      met
antenna                     0 nets                       1 net (ratio 414 on Metal2, a table
                                                         clock gate's scan enable)
routing, DRC, LVS           pass, 0, 26 of 26            pass, 0, 26 of 26
power, drop (VDD)           217.1 mW, 1.55%              217.6 mW, 1.55%
own clock report, slow      func 3.07 / 0.45 ns,         func 3.32 / 0.67 ns, shift 3.60 / 0.95 ns
(insertion / skew)          shift 3.71 / 1.09 ns
==========================  ===========================  ===========================================

The own clock report read different SPEFs in the two runs: in the first, the slow view's SPEF
(the platform's rules, capacitance not scaled) at every corner; in the second, each corner's
view, extracted as sign-off extracts and scaled to the corner (1.12 at slow). Its ``func`` figures
therefore do not compare one to one; in ``shift`` the SPI registers came down from 3.71 to
3.60 ns while the rest rose.

The run's ``--record`` wrote its figures to ``runs/signoff.csv`` in the clone; the committed
file keeps the second full pass's.

One round without delay cells (``6913c1a``)
-------------------------------------------

The stage of ``6913c1a`` ran in the working build on the same routed database, in 51 minutes.
It moved the SPI clock mux's input as before, upsized the same 42 clock drivers, inserted 328
buffers (``sg13g2_buf_4`` and stronger) for slew, capacitance and fanout and 62 hold buffers,
resized 50 cells and swapped pins on 56 for setup, and rerouted 928 nets with 43,557 cells
locked. The router ended with 0 markers and three rounds of antenna repair took 101 nets to
none. On the extraction read back: setup -0.73 ns at slow in ``func`` and ``bist`` (-25.8 ns in
all, from -1.57 and -53.8), +1.18 ns in ``shift``; hold +0.09, +0.06 and +0.02 ns at slow,
typical and fast; 359 open items. The ECO's own clock figures at slow in ``func``: insertion
3.477 ns, skew 0.681 ns (before the change 3.374 and 0.535 ns). The stage kept the round.

Sign-off figures of that database (``signoff run signoff/htt.toml --only
slack,clocks,electrical,antenna,routing -j 10 --out build/signoff/eco4``; the GDS, DRC, LVS,
power and drop were not run on it):

* setup -0.726 ns at slow in ``func`` and ``bist``, ``u_core.readout_list_reg/Q`` to
  ``u_core.u_tx.second_half_q[14]_reg/D``, 43 of 16,042 endpoints, 21.4 ns in all; met at
  typical and fast and in ``shift`` (+1.18 ns);
* hold met in every mode and corner: +0.092 ns at slow, +0.056 ns at typical, +0.021 ns at fast;
* clock-pin slew 246 ps at typical on 20 of 6,722 pins (worst behind a table clock gate's leaf,
  already ``sg13g2_buf_16``); port skew passes (0.23 ns at slow in ``func``, 0.71 of 1.2 ns in
  ``shift``);
* at slow 69 pins over the slew limit (worst 3.30 ns at ``wire26114/A``) and 20 over
  capacitance (worst 380 fF); 2 slew and 3 capacitance pins at typical, 1 at fast; the shift
  fanout misses are gone;
* antennas 0 nets; routing 0 violations, 0 opens, 0 shorts.

A second run of the command on the same database, after ``make views`` streamed and filled
its GDS (``--only drc,lvs,power,ir,gatesim,equiv,structure,crossings,rtl,macros,grid,placement
-j 10 --out build/signoff/eco4b``), passed all twelve checks: DRC 0 markers (591 rules and
density; extra rules not run, Pad.fR at the kit's pads not counted), LVS 26 of 26, the
gate-level bench 24 of 24, equivalence, the RTL match, structure, crossings, macros, grid,
placement, virus power 217.4 mW (clock 22.6 mW) and static drop VDD 1.546% (18.5 mV) and VSS
1.103% (13.2 mV) against 1.6%. The own checks were not run on it.

Trial of new steps as a second round (on the ECO of ``6913c1a``)
----------------------------------------------------------------

The sign-off figures above left three kinds of miss that repair design does not reach, since it
times the nets it changes by wire load (``EST-0027``) and the extracted nets it leaves alone keep
their SPEF:

* 28 clock-gate enables of the table rows, each an ``sg13g2_o21ai_1`` (the kit's only size)
  about 430 um from the ``wire*`` buffer that it drives, at 2.5 to 3.3 ns of slew at slow; the
  other slew and capacitance pins are flip-flops and macro outputs on long nets and macro inputs
  behind weak gates;
* the 32 transmit registers at the end of the worst paths, from ``u_core.readout_list_reg``,
  whose clock came 0.66 ns after the net that fed its chain of four balance buffers, while the
  transmit registers themselves were the earliest sinks of the tree (2.80 ns against a mean of
  2.9 ns at slow in the ECO's timing);
* eleven clock leaf nets whose far sinks, about 400 um from an ``sg13g2_buf_16`` driver with
  55 to 75 ps of output slew, read up to 246 ps at typical.

New steps were written for each: a buffer next to each driver that stays over a limit after
repair design (or the lone load buffer moved there), useful skew at the launch register (its clock
taken from higher in its own balance chain, no earlier than the earliest sink) and at capture
registers with room (one buffer stage), and a repeater half way along each long clock branch.
They ran as one round on a copy whose routed database was the ECO of ``6913c1a`` (4 threads,
detailed routing on 8, 57 minutes): 8 clock drivers upsized, 12 repeaters, 61 nets over a
limit (31 buffers moved, 30 added), 29 capture registers on 11 nets, 3 launch registers
(``readout_list_reg`` 0.225 ns earlier), 41 cells resized and 38 pin swaps for setup, 26 hold
buffers, 653 nets rerouted with 45,164 cells locked; the router ended with 0 markers after
antenna rounds of 73, 7, 4 and 1 nets. On the extraction read back:

* open items 138 (from 359);
* setup -1.38 ns at slow, from ``u_core.u_buffer.g_ram[0].read_data_q[25]_reg`` into the
  corridor filter's ``step_1_q[2]``, through an ``sg13g2_buf_1`` left by this round's repair
  design on 0.29 pF (1.51 ns);
* hold met; the ECO's clock figures at slow: latest sink 3.731 ns (from 3.477,
  ``g_row[47].word_a_q[19]``, behind its new repeater), skew 0.939 ns.

The stage dropped the round by its rule (worse setup). What it showed: a second pass of repair
design on an extracted database makes new long nets that it cannot see; the branch repeaters add
0.25 ns to the sinks that were already the latest; and, with every corner loaded, the setup
repair stopped on ``tx_data[1]`` at -0.55 ns, a path that sign-off reads at +2.69 ns (the
forwarded ``tx_clk`` took the fast corner's latency against the slow data). Commit ``992591c``
keeps one round, drops the repeaters, and keeps the transmit outputs out of the ECO's setup
repair as well as its hold repair.

Driver buffers and useful skew in one round (``992591c``)
---------------------------------------------------------

The stage of ``992591c`` ran in the working build on the same routed database as the trial of
``6913c1a``, in 71 minutes (beside the third full pass). It moved the SPI clock mux's input and
upsized the same 42 clock drivers, inserted the same 328 repair-design buffers, then put a
buffer next to the driver of 85 nets still over a limit (45 lone load buffers moved there, 40
added), one buffer stage in front of 62 capture registers on 38 nets, and took 5 launch
registers' clocks from higher in their balance chains (0.11 to 0.23 ns, ``readout_list_reg``
0.226 ns); setup repair resized 56 cells and swapped pins on 51, hold repair added 67 buffers;
1,159 nets were rerouted with 43,518 cells locked; the router ended with 0 markers after antenna
rounds of 96, 17, 2, 1 and 1 nets. The ECO read setup -0.69 ns at slow (-16.9 ns in all), hold
+0.05, +0.02 and 0.000 ns, 310 open items, and its clock figures at slow in ``func`` 3.458 ns
latest and 2.809 ns earliest (0.649 ns).

Sign-off (``signoff run signoff/htt.toml -j 8 --record --out build/signoff/full5``, every check,
after ``make views`` streamed the filled GDS): ``SIGNOFF OPEN htt (not signed off): 26 passed;
open: slack, clocks, electrical``. Against the third full pass (``b85404a``):

==========================  ===========================  ===========================================
item                        ``b85404a`` (third pass)     ``992591c``
==========================  ===========================  ===========================================
setup, slow, func and bist  -0.726 ns, 43 endpoints,     -0.693 ns, 36 endpoints, 16.9 ns in all
                            21.4 ns in all               (``u_core.u_corridor.bin_3_q[31]`` to
                                                         ``second_half_q[14]``)
hold                        met (+0.021 ns at fast)      -0.003 ns at fast on one macro input
                                                         (``g_ram[2]`` ``A_BIST_ADDR[4]``), met
                                                         elsewhere
slew / capacitance, slow    69 / 20 pins                 5 / 7 pins (the row clock-gate enable of
                                                         ``g_row[28]``; flip-flops whose cell
                                                         names hold a bus index, and macro outputs)
slew / capacitance, typ     2 / 3 pins                   0 / 3 pins
clock-pin slew, typical     246 ps on 20 pins            252 ps on 28 pins
port skew, slow, func       0.23 ns                      0.18 ns (transmit registers later)
output setup / hold         +2.69 / +0.127 ns            +2.71 / +0.122 ns
DRC, LVS, antenna, routing  0, 26 of 26, 0, pass         0, 26 of 26, 0, pass
power, drop (VDD)           217.4 mW, 1.546%             217.7 mW, 1.553%
==========================  ===========================  ===========================================

The driver buffers missed every pin whose cell name holds a bus index, since ``get_pins`` read
the brackets as a pattern; the 0.05 ns hold margin of the change's repair did not survive the
reroute on one macro input. Commit ``f9959ed`` mends both (escaped names, a hold margin of
0.08 ns in the ECO). The setup miss is now spread over the corridor filter's stage-3 registers,
not one launch register: the paths run about 6 ns through the 32-entry match and the ``keep``
decision and then 1.3 ns through five ``sg13g2_buf_16`` to the transmit unit, which useful skew
within the tree's own spread cannot cover.

The own checks on that database (``SIGNOFF_RUN=build/signoff/full5 make signoff-checks``): scan
shift, TopMetal2 spacing, IR maps (VDD 18.64 mV, 1.55%), the four-state reset run and
utilization pass; the clock report fails at slow, ``func`` and ``bist`` 3.294 / 0.618 ns (from
3.312 / 0.648 ns on the third pass) and ``shift`` 3.605 / 0.930 ns, and in ``shift`` at typical
(0.609 ns of skew).

Bus-register pins and a wider hold margin (``f9959ed``)
-------------------------------------------------------

The stage of ``f9959ed`` ran from the same routed database in a clone of that commit
(``/var/cache/htt-b``, the routed stages copied with their content hashes from the working
build), in 68 minutes. Its driver-buffer step found the same 85 nets as ``992591c`` and named
every pin it read (no pin of a bus register was over a limit in the change's own timing before
rerouting; ``request_data[12]`` and ``bist_addr_q[0]`` go over only once rerouted and
extracted). With the hold margin of 0.08 ns, hold repair added 176 buffers (67 before), 1,374
nets were rerouted, and antenna rounds of 106, 18, 2, 1 and 1 nets ended at 0. The ECO read
setup -0.75 ns at slow (-20.0 ns in all), hold +0.04, +0.03 and +0.01 ns, 311 open items.

Sign-off of that database (``signoff run signoff/htt.toml -j 8 --record --out build/signoff/full``
in the clone, every check, after ``make views`` streamed the filled GDS): ``SIGNOFF OPEN htt (not
signed off): 25 passed; open: slack, clocks, electrical``.

==========================  ===========================  ===========================================
item                        ``992591c``                  ``f9959ed``
==========================  ===========================  ===========================================
setup, slow, func and bist  -0.693 ns, 36 endpoints,     -0.754 ns, 40 endpoints, 20.0 ns in all
                            16.9 ns in all               (``bin_3_q[31]`` to ``second_half_q[14]``)
hold                        -0.003 ns at fast on one     met: +0.036 ns slow, +0.025 ns typical,
                            macro input                  +0.010 ns fast (buffer 2's BIST address)
slew / capacitance, slow    5 / 7 pins                   6 / 4 pins (``g_row[28]``'s gate enable,
                                                         2.86 ns; ``request_data[12]`` 376 fF)
slew / capacitance, typ     0 / 3 pins                   0 / 2 pins; 1 capacitance pin at fast
clock-pin slew, typical     252 ps on 28 pins            228 ps on 19 pins
port skew, slow, func       0.18 ns                      0.17 ns
DRC, LVS, antenna, routing  0, 26 of 26, 0, pass         0, 26 of 26 (694,230 instances, 44,564 nets),
                                                         0, pass
power, drop (VDD / VSS)     217.7 mW, 1.553%             217.8 mW, 1.549% / 1.097%
own clock report, slow      func 3.294 / 0.618 ns,       func 3.297 / 0.608 ns, shift 3.637 /
(insertion / skew)          shift 3.605 / 0.930 ns       0.948 ns; typical shift skew 0.623 ns
==========================  ===========================  ===========================================

The other own checks pass (scan shift through the four chains, TopMetal2 spacing, IR maps,
four-state reset, utilization 53.0%). Against ``992591c`` the wider hold margin met hold
everywhere, at the cost of 0.06 ns of setup from the 109 more hold buffers and their reroute.
The slew and capacitance pins left are nets that go over their limits only once rerouted and
extracted; a last round of driver buffers and hold repair alone on the extracted database, with
no repair design and no setup repair, is the next step for them. The run's ``--record`` wrote
``runs/signoff.csv``, committed with this record.
