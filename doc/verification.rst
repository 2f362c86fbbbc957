Verification
============

The top-level testbench ``htt_tb`` exercises ``htt_chip`` at its pins only,
as a front end, an SPI master and a receiver would. It was written from the
specification and the interface document, without reference to the RTL, and
it instantiates the chip once as ``dut`` with its default parameters. Every run
is selected by plusargs, prints its progress as it goes, and ends with the line
``BENCH PASS``, or prints ``BENCH FAIL`` with the failing check. A watchdog
ends a run that stops making progress with ``BENCH FAIL``.

Expected outputs come from two sources. Case runs play the test cases that the
reference model generates, and compare the output cycle by cycle, the register
reads that the case schedules, and the track lists. The reset and SPI runs,
and the BIST run until it loads its case, leave every row threshold at its
reset value of 0 while traffic runs, so every word with a nonzero ADC value
leaves unchanged. The bench then predicts the output from its own input and
the frame lock rule of the specification, and compares every cycle. The BIST
fault run sends no traffic and checks registers only.

You run every bench run on the RTL with the sign-off command:

.. code-block:: text

   signoff run signoff/htt.toml --only design,bench

Each run logs to its own file under ``build/signoff/htt/bench``. The workload
figures below appear in the summary as ``bench_*`` figures.

Pin timing
----------

================================  ==========================================================================
Signal                            Timing in the bench
================================  ==========================================================================
``rx_clk``                        period from ``+period_ns`` (10 ns by default), stopped low where a run
                                  needs it
``rx_a``, ``rx_b``, ``rx_frame``  driven 2.0 ns after each rising edge of ``rx_clk``
``tx_data``, ``tx_frame``         sampled 1.0 ns before the next rising edge, after the 4.0 ns window
``spi_clk``                       10 MHz, mode 0, only during transfers. Each transfer starts at another
                                  phase to ``rx_clk`` (0.7 ns to 8.3 ns after an edge).
``spi_cs_n``                      high for exactly 100 ns between transfers, the interface minimum
``rst_n``                         100 ns at power-up, 20 ns (the minimum) in every reset test
``scan_en``, ``test_mode``        held at 0
================================  ==========================================================================

No output is compared before ``rst_n`` has acted, so the bench also serves the
gate-level runs that start from random state.

Runs
----

The runs below are the bench plusargs of the design description. Each adds
``+period_ns=10`` last. There are twelve, the most that the sign-off bench
check allows.

========================================  ========================================================================  ====================
Plusargs                                  What it checks                                                            Review findings
========================================  ========================================================================  ====================
``+test=workload +case=workload``         The power virus: every word a seed that is kept, every bank reading and    DR2, DR12
                                          writing in every cycle. Output compared cycle by cycle, track lists read
                                          in each stable window, and the workload figures below.
``+test=random +case=random1``            Random traffic with tracks laid as lines of seeds, positive curvature     DR1
                                          steps.
``+test=random +case=random2,random3``    As random1 with negative curvature steps (random2), then with mixed
                                          ones (random3).
``+test=edges``                           Cases ``edges`` and ``conflict``: bins 0, 1, 1,022 and 1,023, slot 1,023   DR1, R2
                                          and slot 0 of the next frame on one bin, consecutive seeds on one bin,
                                          out-of-range bins, and the slot-0 vote that reads while the other page
                                          is written at the same address.
``+test=peaks +case=peaks``               ceil(K/2) peaks in one bin with an empty list, peaks at bins 1,022 and    DR2, DR3
                                          1,023, overflow and its saturation, ties. Four SPI reads in each stable
                                          window: ``TRACK_STATUS`` and three entries.
``+test=tables +case=tables``             Geometry loaded under soft reset, then traffic exact. A geometry write    DR4
                                          while frames run, with the three frames in flight left open and the
                                          rest exact.
``+test=resets``                          The reset sequence below, then the ``resets`` case (an ``rst_n`` pulse    DR5, R1
                                          and a soft reset in mid-traffic, compared with the model).
``+test=spi``                             The SPI sequence below, with every geometry word and register written     DR5, DR7, R1
                                          and read back.
``+test=markers +case=markers``           Two markers 4,096 cycles apart with none between, which must not lock,    DR8, R3
                                          so the lock comes from the next pair. A stray marker (ignored and
                                          counted in ``STRAY_MARKERS``), a missing marker, and a relock at a new
                                          phase in which the frame at the relock marker is not processed.
``+test=bist``                            The BIST sequence below, then the ``lists`` case after BIST, with every   DR6, R5
                                          entry of both track lists read in a stable window.
``+test=bist_fault +sram_fault=2c5``      The BIST fault sequence below: a stuck cell at word 0x2C5 of every        DR11
                                          macro, and every port's fail bit seen in ``BIST_FAIL_MAP``.
``+test=relock``                          The ``relock`` case: 20 isolated seeds a frame. Relock A lands while the  DR8
                                          scan is at bin 497, in a stretch of empty bins, and relock B 4 cycles
                                          into a frame, ahead of the clear of the list that its scan would fill.
                                          Then the ``relock_edge`` case, the same with relock B 9 cycles into the
                                          frame, registered at the edge of that clear.
                                          Three more relocks follow before any scan starts. ``TRACK_STATUS`` is
                                          read before and after each of A and B and must not change, the entry
                                          beyond A's count reads 0, and after B the kept list's 20 entries and
                                          the one beyond are compared with the model. Output compared cycle by
                                          cycle, and ``STRAY_MARKERS`` at the end.
========================================  ========================================================================  ====================

Test-mode runs
~~~~~~~~~~~~~~

Two more runs of the same bench stand in ``signoff/htt.toml`` as an extra
bench (``[[extra_bench]]``), since the design description holds the most runs
that the bench check allows. The sign-off command counts them for coverage and
mutants, and not at a release. They check the rule of the specification
(section Scan) that every macro port is disabled in test mode. The SRAM models
in ``tests/models`` read a window from ``+sram_quiet_from_ns`` and
``+sram_quiet_ns`` and fail (``BENCH FAIL`` and ``$error``) on any ``MEN`` or
``BIST_MEN`` pin that is high inside it, at each clock edge, each rising
enable, and the window's start. The bench raises ``test_mode`` two cycles
before the window and lowers it two cycles after, with ``scan_en`` at 0.

========================================================================  ================================================================
Plusargs                                                                  What it checks
========================================================================  ================================================================
``+test=quiet +sram_quiet_from_ns=80000 +sram_quiet_ns=20000``            Echo traffic with seeds until the first processed frame plus
                                                                          100 cycles, so that banks and buffers are written and read,
                                                                          then 2,000 cycles of test mode; after it, ``ID`` reads back.
``+test=quiet_bist +sram_quiet_from_ns=200000 +sram_quiet_ns=150000``     BIST started under soft reset, then 15,000 cycles of test mode
                                                                          across its port A and port B passes; BIST still ends, and
                                                                          fails, since its reads in the window found the macros off.
========================================================================  ================================================================

Both pass on the RTL. With the gate of port A's ``MEN`` removed in every bank
(``a_men & 1'b1``), ``quiet`` fails at 80,000 ns on bank 0's model; with the
gate of port B's ``BIST_MEN`` removed (``b_bist_men & ~1'b0``), ``quiet_bist``
fails at 220,425 ns. The twelve runs of the design description pass on both
changed copies, which is why the mutants of those gates survived before.
With them the coverage check reads 99.4% of lines and 99.3% of branches, where
the twelve runs alone reach 99.4% and 97.9%. The gate-level check runs only the
twelve runs of the design description. The two runs take 0.2 s and 0.6 s.

Case runs
~~~~~~~~~

A case run resets the chip, reads ``ID`` (which gives ``K``), resets the chip
again with ``rst_n``, applies the configuration writes, reads ``STATUS`` while
it waits 1,200 cycles for the bank sweep, and then starts the traffic. The
second reset is needed because a configuration leaves out the geometry words
that keep their reset value of 0, and an earlier case of the same run may have
written them. Events start in the cycle before their traffic edge. A read
event compares its data with the case.

The track lists are read in the window in which a list is stable, from the
edge at which its frame's ``tx_frame`` leaves to 2,048 cycles later (edges
4,105 to 6,153 of the frame). ``TRACK_STATUS`` is compared under the mask of
that list, then entry 0, the last valid entry and, in the peaks run, one more.
Every read is issued early enough that its request edge falls inside the
window. The track reads of a window are skipped, with a progress line, where an
event or a marker off the frame's phase falls inside it, because a relock may
flush the lists.

The ``lists`` case repeats the same seeds in every frame, so both lists hold
the same 32 valid entries in all 20 windows. The bench reads the entries of the
window's list in turn, as many as fit (three or four). It starts the first read
so that its request edge falls at the start of the window and issues none whose
request edge is less than 16 cycles before the end. Each list continues where
its last window stopped, and at the end of the case the run fails for every
entry of either list that was never read. The case sets ``PEAK_MIN_COUNT`` to
0, which acts as 1, so that a bank bit left over from BIST or from a missed
clear shows as an extra peak.

Reset sequence
~~~~~~~~~~~~~~

Every step is followed by the recovery check: the first SPI access is served
correctly, the chip locks on the second marker after the core leaves reset,
the output is empty until that frame leaves, and the frame leaves exactly.

#. Random start: every input, including the SPI pins, is random for 40
   cycles with ``rst_n`` high. Then ``rst_n`` falls with ``spi_cs_n`` high.
#. ``rst_n`` alone in mid-traffic. It falls between the two bytes of slot
   1,022 and rises so that the core leaves reset on the second edge after it,
   so the marker is registered in the first cycle after the reset. An SPI read
   of ``ID`` starts 1 ns after ``rst_n`` rises.
#. Soft reset set in mid-traffic. ``STATUS`` shows ``datapath_reset`` and no
   lock, ``TRACK_STATUS`` and ``STRAY_MARKERS`` read 0, and the output is
   empty. It is released so that edge 48 of the write falls 12 cycles before a
   marker.
#. ``spi_cs_n`` alone, while frames run: writes cut after edges 30 and 47 do
   not land, a read cut after edge 20 is followed by a correct read, and a
   write whose ``spi_cs_n`` rises 5 ns after edge 48 lands. The traffic is
   compared throughout and must not notice.
#. ``rst_n`` alone in mid-transfer: the write during which ``rst_n`` rises is
   ignored.
#. All together: soft reset set, then ``rst_n`` and ``spi_cs_n`` at the same
   instant in the middle of a write.
#. ``rst_n`` swept over one write transfer: once in every half period of
   ``spi_clk`` (96 positions, between the clock edges) and in each of the
   eight ``rx_clk`` cycles of the request crossing after edge 48. After each,
   the register read back must hold its reset value and the read must report
   the core ready with no error. Every 13th position also writes and reads
   back a value. The last position is followed by the recovery check.

Soft reset is itself an SPI write, so it cannot be applied inside another
transfer, and the sweep covers ``rst_n`` only.

SPI sequence
~~~~~~~~~~~~

#. Reset values of ``PEAK_MIN_COUNT``, ``CORRIDOR_WIDTH`` and
   ``STRAY_MARKERS``. A write to ``ID`` and to an unmapped address is ignored.
#. Register sweep, with no traffic. Every ``GEOMETRY_A`` word and then every
   ``GEOMETRY_B`` word is written with its own value and every unused bit set,
   and all 128 are read back with the unused bits as zero. The values of the 64
   rows of a table differ under its field mask, so a write that also lands on
   another row shows.
#. Every other register is read at its reset value, including ``STATUS``
   (0 once the bank sweep has ended), ``BIST_CONTROL``, ``BIST_RESULT``,
   ``BIST_FAIL_MAP``, ``TRACK_STATUS`` and two track-list entries. So are the
   unmapped addresses 0x000A, 0x00FF, 0x0180, 0x01FF, 0x0240, 0x4101, 0x2141
   and 0x7FFF. The last three differ from mapped words only in high address
   bits.
#. ``PEAK_MIN_COUNT``, ``CORRIDOR_WIDTH`` and ``CONTROL`` are written with
   every unused bit set and read back. Writes of all ones to ``STATUS``,
   ``BIST_RESULT``, ``STRAY_MARKERS``, ``TRACK_STATUS``, ``BIST_FAIL_MAP`` and
   a track-list entry are ignored, and ``GEOMETRY_B[63]`` still holds its value.
#. A chip reset returns the tables and registers to their reset values, which
   three reads confirm.
#. With frames running from here on: four writes back to back at the minimum
   ``spi_cs_n`` gap, then read back.
#. ``spi_cs_n`` rising 5 ns after a write's edge 48, alone and followed at
   once by another write. Neither is lost or repeated.
#. ``rx_clk`` stopped. The first write is issued while core ready is still
   high and waits for its acknowledge. The second write is refused, and a read
   returns zero data with status byte ``0x40``. After the clock restarts, a
   write cut 5 ns after edge 48 lands and leaves the error bit set, the next
   read reports the error, the read after it does not, the refused entry is
   unchanged, and the first write has landed.
#. Core held in reset: ``rst_n`` pulses while ``rx_clk`` is stopped. A write
   is refused and a read returns zero with status ``0x40``. After the clock
   restarts, the refused entry holds its reset value and the error is
   reported once.
#. ``rst_n`` released during a write transfer. The write is ignored.

BIST sequence
~~~~~~~~~~~~~

#. While frames run, a BIST start is refused: ``STATUS`` shows
   ``bist_refused`` and the lock, and the traffic stays exact.
#. The configuration of the ``lists`` case is loaded up to its last write,
   which leaves soft reset set. BIST is started, ``STATUS`` shows ``bist_busy``
   and ``datapath_reset`` with ``bist_refused`` cleared, and then soft reset is
   cleared while BIST runs.
#. ``STATUS`` is polled. Until ``bist_done``, ``datapath_reset`` must stay
   high and no lock may form although markers arrive. A second start halfway
   through must be ignored, so ``bist_done`` must not appear before 40,960
   cycles and must appear within 6,000 cycles after that. The run must pass
   with no fail recorded in ``BIST_RESULT``.
#. After BIST the datapath leaves reset and the sweep ends, and the ``lists``
   traffic is compared exactly, with every track-list entry read. A bit of the
   last March background left in a bank would appear as an extra peak.

BIST fault sequence
~~~~~~~~~~~~~~~~~~~

The SRAM models hold bit 13 of one word at 1 in every macro when the plusarg
``+sram_fault=ADDR`` (hexadecimal) names that word, and the bench reads the
same plusarg. Without it the models have no fault, and the fault run fails at
once.

#. Soft reset is set and BIST is started. ``STATUS`` shows ``bist_busy`` and
   ``datapath_reset``.
#. ``STATUS`` is polled until ``bist_done``, which must take at least 40,960
   cycles. It must then show ``bist_done`` and ``datapath_reset``, with
   ``bist_pass``, ``bist_busy``, ``bist_refused`` and ``locked`` low.
#. ``BIST_RESULT`` must read ``0x00010000`` plus the fault address: fail
   recorded, macro 0, port A. The solid background first reads the stuck bit
   at ``r0`` of the second March element, and that read fails in the port A
   pass of every bank and in every buffer at once. Bank 0 port A is the lowest
   port number.
#. ``BIST_FAIL_MAP`` must read ``2^(2K+3) - 1`` (``0x0007FFFF`` for K = 8),
   both ports of every bank and every buffer.
#. After a chip reset, ``BIST_RESULT``, ``BIST_FAIL_MAP`` and the BIST fields
   of ``STATUS`` read 0.

Workload figures
----------------

The workload run prints four figures from the observed output:

=========================  ====================================================================
Figure                     Meaning
=========================  ====================================================================
``words_per_kcycle``       words leaving per 1,000 cycles, from the first ``tx_frame`` to the
                           end of the last complete output frame (500 at full rate)
``latency_cycles``         cycles from the edge that registers a word's first byte to the edge
                           that launches its first half. Every word is matched by its value,
                           and the run fails if any word shows another latency or never leaves.
``power_from_ns``          start of the steady state, at the first ``tx_frame``
``power_to_ns``            end of the steady state, at the end of the last input frame
=========================  ====================================================================

In the steady state every bank reads and writes in every cycle, the scan runs
and every output slot carries a word.

Memory models
-------------

``tests/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v`` is a behavioural model of
the PDK's two-port 1024x32 SRAM with the PDK's port list. It reads and writes in
one cycle with bit masks, switches every port pin to its BIST pin while that
port's ``BIST_EN`` is high, and returns the written word on a read that is
also a write, as the PDK model does. It differs from an ideal memory in one
way. A read on one port at the edge at which the other port writes the same
address returns the stored word inverted in every bit, because the macro
datasheet gives no conflict handling. The bench and the gate-level runs use it,
so a design that relies on the stored bits of such a read fails. In a trial
build that counted them, ``+test=edges`` made 357 such scrambled reads and
passed.

``tests/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.v`` models the PDK's
single-port 1024x32 SRAM of the buffers in the same way, with the PDK's port
list. Both models carry the stuck cell of the BIST fault sequence, which reads
as 1 on every read port, also on a read that is a write.


Four-state reset check
----------------------

``scripts/reset_xcheck.sh`` simulates ``htt_chip`` in Icarus with the PDK's
models of the standard cells, pads and SRAMs, compiled with ``-DFUNCTIONAL``.
Every flip-flop and memory starts at X. ``rst_n`` is held low for 100 ns with
both clocks running, and then the traffic runs, with a marker every 2,048
cycles and one register read over SPI, until the first processed frame has
left. The check fails if ``tx_clk``, ``tx_data``, ``tx_frame`` or ``spi_miso``
is X or Z in any cycle from the eighth edge after the release.

.. code-block:: text

   scripts/reset_xcheck.sh                    # RTL files of the design description
   scripts/reset_xcheck.sh build/flow/synth.v # a netlist

It was seen to fail on a stand-in ``htt_chip`` whose ``tx_data`` register has
no reset (``outputs unknown in 3001 cycles after reset``).

Results on the RTL
------------------

Every run passes on the RTL. The sign-off bench check ran the twelve runs from
a start of zeros; the figures below are from its run on the RTL with the
corridor filter's stage 4 (commit ``cc0d983``), which also passed coverage,
mutants, equivalence, crossings and the RTL and SDC checks. By hand, with the
same Verilator options, the runs were also made from all ones
(``+verilator+rand+reset+1``) and from three random starts
(``+verilator+rand+reset+2`` with seeds 11, 12 and 13), and all 48 passed; those
hand runs were made on the RTL before stage 4 (commit ``c21f42a``) and were not
repeated.

=========================================  ========  =============================================================
Run                                        Result    Figures
=========================================  ========  =============================================================
``+test=workload +case=workload``          pass      ``words_per_kcycle 500``, ``latency_cycles 4105``
``+test=random +case=random1``             pass
``+test=random +case=random2,random3``     pass
``+test=edges``                            pass
``+test=peaks +case=peaks``                pass
``+test=tables +case=tables``              pass
``+test=resets``                           pass
``+test=spi``                              pass      32,416 checks, most of them on the echoed traffic
``+test=markers +case=markers``            pass
``+test=bist``                             pass      ``bist_done`` seen 41,030 cycles after the start, all 64
                                                     track-list entries read
``+test=bist_fault +sram_fault=2c5``       pass      ``BIST_RESULT`` ``0x000102c5``, ``BIST_FAIL_MAP``
                                                     ``0x0007ffff``, ``bist_done`` seen 41,189 cycles after the
                                                     start
``+test=relock``                           pass      76,283 checks. The ``relock`` case fails at both relocks with
                                                     the peak finder, frame control and core of ``282b998``, and
                                                     ``relock_edge`` fails at relock B with the peak finder of
                                                     ``04e735b`` (list 0 read empty)
=========================================  ========  =============================================================

Together the runs simulate for 22.5 s by the sign-off command's figure
``rtl_simulation_s``, against its limit of 40 s, in ``make signoff`` from a
clean checkout of ``4044b3a``, with one hand DRC run beside it. There
``+test=relock`` plays its two cases, and ``random2`` and ``random3`` play in
one run. The figure moves with the machine's load: the clean checkout of
``35e7e71`` read 29.0 s beside a layout run, and the sign-off run of
``1a5e7ab``, beside other runs, 33.6 s.

Each check was seen to fail once on a bad input. A copy of ``random1`` with
one expected output bit changed failed at that cycle, the same copy with one
track entry changed failed at that ``TRACK_LIST`` read, and a copy of
``tables`` with a changed expected ``ID`` read failed at that event. A copy of
``lists`` with one entry changed failed at that read, and a copy cut to 12
frames failed because entries 21 to 31 of list 0 were never read. The fault
run failed with the PDK's own single-port model, which has no fault
(``BIST_FAIL_MAP`` read ``0x0000ffff``), and without ``+sram_fault``. The
normal BIST run failed with ``+sram_fault``. The register sweep and the
missing marker of the ``markers`` case were seen to fail on the mutants below.

Mutants
~~~~~~~

The sign-off mutant check catches 28 of the 30 mutants drawn over all modules
(26 are needed) and 17 of the 20 drawn in control logic (14 are needed), with
the test-mode runs (above) counted; the twelve runs of the design description
alone, which is what binds at a release, catch 27 and 16. The test-mode runs
catch the two mutants that take ``test_mode`` out of the gating of a bank's
``BIST_MEN`` on port B (``quiet_bist``) and of its ``MEN`` on port A
(``quiet``). The ``markers`` run catches a frame-lock candidate that never
expires. The fault run catches BIST compare paths and BIST clock gates
disabled in one bank or port. The register sweep catches a geometry write
decode that also writes ``GEOMETRY_B[34]``, and the track-list reads of the
``lists`` case catch a read decode that returns the wrong entry. These mutants
survive (``make signoff`` from a clean checkout of ``35e7e71``, the same five
as before the relock changes):

==============================================================  ===============================================================
Mutant                                                          Reason it survives
==============================================================  ===============================================================
``htt_vote``: bit 3 of the reset value of ``vote_valid_q``      A stray vote valid in bank 3 at reset leaves no bit that the
inverted                                                        ``lists`` case (minimum count 0) can see, so the bank sweep
                                                                after the reset appears to overwrite it.
``htt_clock_gate``: clock inverted at the gate of               The entry then loads half a cycle early, and every SPI read and
``GEOMETRY_A[39]``                                              datapath read still sees the same value. Only timing analysis
                                                                of the netlist can show it.
``htt_bank``: BIST clock gate enable of bank 6 taken from       The gate then stays open; the normal and the fault BIST runs
an inverted compare flag                                        give the same results, so it changes only clock power.
``htt_bank``: ``check_b_2_q`` of bank 5 never reset             Its clock gate is held open during reset, and it loads
                                                                ``check_b_1_q``, which is reset, at the first edge, so any
                                                                start is gone after one reset cycle. Mutant runs start from
                                                                zeros in any case.
``htt_spi``: ``write_q`` never reset                            The command bit is shifted into it at edge 1 of every transfer,
                                                                before any edge that reads it (15, 23 and 47).
==============================================================  ===============================================================

The reasons were read from the RTL; no proof was run for them. Before the
test-mode runs, the two ``test_mode`` gating mutants survived too, since every
run of the design description holds ``test_mode`` at 0.


Limits of the bench
-------------------

* The bench cannot see the edge at which an SPI request lands. The soft reset
  release in the reset sequence assumes it lands within 12 cycles of edge 48.
* In the ``rx_clk`` stop test, the first write is expected to land once the
  clock runs again, because core ready was still high when it was issued.
* The random start of the reset sequence only differs from reset values when
  the simulator starts the flip-flops at random values, as in the gate-level
  runs. Verilator starts the RTL from zeros unless told otherwise.
* The bench begins with ``spi_cs_n`` low and ``rst_n`` high, so that the
  power-up reset is an edge on every asynchronous reset, including the SPI
  transfer reset that ``spi_cs_n`` high holds. Without that edge, a
  simulation from random state keeps the SPI flip-flops at random values,
  which a level-sensitive reset in silicon would clear.
* The BIST fault is the same stuck cell in every macro, so ``BIST_RESULT`` is
  checked for bank 0 port A only. A fault in one macro or port alone, and the
  order between ports that fail at different cycles, are not run.
* Each stable window has room for three or four SPI reads. Every entry of both
  track lists is read only in the ``lists`` case of the BIST run. The other
  case runs read ``TRACK_STATUS`` and a few entries in each window.
