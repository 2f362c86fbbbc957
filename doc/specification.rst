Hough track-seed tagger
=======================

The Hough track-seed tagger (``htt``) is a concentrator chip for one sector of a
time projection chamber. It receives the sample words of 64 pad rows, finds
track candidates among the seed words with a Hough transform, and returns every
word exactly two frames later. A low-amplitude word that lies outside every
track corridor leaves as an empty slot. The chip is built in IHP SG13G2 with the
PDK's standard cells, SRAM macros and I/O pads, runs at 100 MHz, and is
implemented as one flat level. The top module is ``htt_chip`` (pad ring and
core), and the logic sits under ``htt_core``.

The ports, the SPI register map and the rules for requests that meet on one
resource are given in the interface document. This document describes the
function, the pipeline, clocks and resets, test, and the physical plan.

Function
--------

Sample words
~~~~~~~~~~~~

A sample word has 32 bits, sent bit 31 first.

========  =======  ==========================================
Bits      Field    Meaning
========  =======  ==========================================
31        seed     1 for a seed word, which votes
30:25     row      pad row, 0 to 63
24:17     pad      pad number within the row, 0 to 255
16:9      time     time bin
8:0       adc      amplitude; 0 marks an empty slot
========  =======  ==========================================

A frame is 2,048 core cycles and holds 1,024 word slots. Slot ``s`` of a frame
occupies cycles ``2s`` and ``2s + 1``. The two receive lanes carry one word per
slot: lane A carries bits 31:24 in the first cycle and bits 23:16 in the second,
lane B carries bits 15:8 and then 7:0. ``rx_frame`` is high in the first cycle
of slot 0. Every cycle in which ``rx_frame`` is high is a marker.

Hough transform
~~~~~~~~~~~~~~~

Each pad row has a geometry entry, written over SPI:

==========  ======  ==============================================================
Field       Width   Meaning
==========  ======  ==============================================================
offset      16      azimuth of pad 0, in 1/64 of an angle bin, unsigned
pitch       12      azimuth step per pad, in 1/64 of an angle bin, unsigned
step        12      curvature step, in 1/64 of an angle bin, two's complement
threshold   9       ADC value at or above which a word always leaves
==========  ======  ==============================================================

There are ``K`` curvature bins (``K = 8``; the RTL parameter ``K`` of
``htt_core`` may be 6 to 10) and 1,024 angle bins. For a word with row ``r`` and
pad ``p`` the azimuth is ``z = offset[r] + p * pitch[r]``. For each curvature
bin ``k`` the track angle at the origin is

.. code-block:: text

   v(k) = z + (2k - (K - 1)) * step[r]
   bin(k) = floor(v(k) / 64)          valid only when 0 <= v(k) < 65536

so the multipliers are -7, -5, ... , +7 for ``K = 8``. A bin out of range
receives no vote and matches no track.

Voting
~~~~~~

Each curvature bank holds, for every angle bin, a 16-bit mask of pad-row groups
for each of two frame pages. The row group of row ``r`` is ``r / 4`` (bits 5:2).
A word votes when its seed bit is 1, its ADC value is not 0, and its frame is
processed. Its vote sets the row group's bit at ``bin(k)`` of bank ``k`` in the
page of its frame, for every ``k`` whose bin is valid. The page of frame ``n`` is
``n mod 2``. Votes on the same bin in consecutive slots, and votes on a bin
whose clear is still in flight, all count: the bank forwards its writes in
flight and never stalls.

Peak finding
~~~~~~~~~~~~

During frame ``n + 1`` the page of frame ``n`` is scanned bin by bin, in all
banks at once, and cleared as it is read. The count of a bin is the number of
set bits in its page mask (rows hit, 0 to 16). A bin ``(a, k)`` is a peak when
its count is at least ``max(PEAK_MIN_COUNT, 1)`` and no neighbor beats it. The
neighbors are ``(a - 1, k)``, ``(a + 1, k)``, ``(a, k - 1)`` and ``(a, k + 1)``;
a neighbor outside the bin range has a count of 0. A neighbor beats a bin when
its count is higher, or when the counts are equal and the neighbor comes first
in scan order (lower angle bin, then lower ``k``). In one angle bin at most
``ceil(K/2)`` curvature bins can be peaks.

Peaks fill track list ``n mod 2`` in scan order (angle bin ascending, then
``k`` ascending). A list holds 32 entries of angle bin, curvature bin and
count. Peaks beyond 32 are not stored and are counted in the list's overflow
counter, which restarts at every fill.

Corridor filter
~~~~~~~~~~~~~~~

Every word of a processed frame ``n`` leaves two frames later. It leaves
unchanged when its ADC value is not 0 and either

* its ADC value is at least the threshold of its row, or
* some valid entry ``(a, k)`` of track list ``n mod 2`` has
  ``|bin(k) - a| <= CORRIDOR_WIDTH`` for the word's own valid ``bin(k)``.

Otherwise the slot leaves as all zeros. A word with an ADC value of 0 always
leaves as all zeros.

Output
~~~~~~

The output port carries one word per slot in two cycles: ``tx_data`` is bits
31:16 in the first cycle and bits 15:0 in the second. ``tx_frame`` is high in
the first cycle of output slot 0 of every processed frame. A word leaves
exactly 4,105 cycles after it arrives, counted from the edge that registers its
first byte to the edge that launches its first output half, which is two frames
plus a pipeline of 9 cycles. ``tx_clk`` is ``rx_clk`` forwarded through the
clock tree and an output pad, and the data are launched on its rising edge.

Frame lock
~~~~~~~~~~

The chip locks to the frame phase after two consecutive markers exactly 2,048
cycles apart. The second marker starts frame 0, and frames are numbered from
there, so frame ``n`` uses page and track list ``n mod 2`` and buffer
``n mod 3``. Once locked, frames follow every 2,048 cycles
whether or not a marker arrives. A marker at any other cycle is counted in
``STRAY_MARKERS`` and ignored, unless the next marker arrives exactly 2,048
cycles after it with no marker at the locked phase in between. The chip then
relocks to the new phase at that second marker, with the same flush as after a
reset, and numbers frames from 0 again at that marker. Every marker that
arrives off the locked phase is counted, except the second marker of a relock.
A relock keeps the registers, ``STRAY_MARKERS`` and the track lists.

A frame is processed when it starts at the locked phase after the bank sweep
has ended. After a chip reset or the release of soft reset the sweep runs at
once and ends long before the second marker, so the frame that starts at the
lock marker is the first processed frame. After a relock the sweep starts at
the relock marker, so that frame is not processed and leaves empty, and the
next frame is the first processed one. Frames that are not processed do not
vote, are not scanned, and leave as empty slots with ``tx_frame`` low. Frames in
flight at a relock are dropped: the output may still carry words of the old
phase in the launches up to the eighth edge after the edge that registers the
relock marker, and is zero from the ninth edge until the first processed frame
leaves. Markers count towards a lock while the sweep runs.

Pipeline
--------

Edges are counted from the edge that registers the first byte of slot 0 of
frame ``n``. Votes read the banks on even edges and the scan reads on odd
edges, so port A reads and port B writes in every cycle of a running frame.

=================  ==============================================================
Edge               Event
=================  ==============================================================
2s                 first byte of slot ``s`` registered, row table read starts
2s + 1             second byte and the row's geometry entry registered
2s + 2             azimuth registered, word written to buffer ``n mod 3``
2s + 3             ``K`` bank addresses registered, with the range check
2s + 4             vote read on port A of every bank
2s + 5             read data registered at the macro pins (``rd_q``)
2s + 6             vote write on port B, masked to the page's 16 bits
2,053 + 2a         scan read of bin ``a`` of page ``n mod 2``
2,055 + 2a         scan clear of bin ``a``; its count registered
2,057              track list ``n mod 2`` cleared
2,058 + 2a         peaks of bin ``a`` written to the list (``a`` up to 1,022)
4,103              peaks of bin 1,023 written; the list is complete
4,099 + 2s         slot ``s`` read from buffer ``n mod 3``
4,100 + 2s         read data registered at the macro pins
4,101 + 2s         readout geometry entry registered
4,102 + 2s         readout azimuth registered
4,103 + 2s         ``K`` readout bins registered
4,104 + 2s         list compare; entries' matches and word registered
4,105 + 2s         first half launched on ``tx_data``
4,106 + 2s         second half launched
=================  ==============================================================

Bank read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

Every bank operation reads at edge ``r`` on port A and writes at edge ``r + 2``
on port B. It carries its own page bit from read to write, so a clear or vote
that lands after the page swap still masks the page it was issued for. The read
data are merged, bit by bit under the write masks, with the writes to the same
address at edges ``r`` and ``r + 1``, oldest first. A vote then sets its group
bit in the merged page mask and writes the 16 bits of its page. A scan clear
writes zeros to the 16 bits of its page and passes the merged mask's count to
the peak finder. Nothing stalls. The path from ``rd_q`` through the merge and
the mask update into the write port is one cycle, and ``rd_q`` sits at the
macro's output pins because the read access takes 7.4 ns at the slow corner.

The macro has no conflict handling, so data read at the edge at which the other
port writes the same address are undefined. The merge replaces the written
bits. The only case in which unwritten bits matter is the first vote of a frame
(slot 0), whose read at edge 4 can meet the write of slot 1,023 of the
previous frame, which belongs to the other page. The page of a new frame is
always clear at that point, so slot 0 takes zero as its old mask before the
merge.

Track list timing
~~~~~~~~~~~~~~~~~

Bin ``a`` is decided once the count of bin ``a + 1`` is registered, and its
peaks are written at edge 2,058 + 2a. Bin 1,023 has no upper neighbor and is
written one cycle after bin 1,022, at edge 4,103, so that no cycle writes more
than ``ceil(K/2)`` peaks. The compare of slot 0 reads the list in the cycle
from edge 4,103 to 4,104. List ``n mod 2`` is last read in the cycle ending at
edge 6,150 and cleared for frame ``n + 2`` at edge 6,153.

The buffer of frame ``n`` is last read at edge 6,145 and written with frame
``n + 3`` from edge 6,146.

Reset sweep
~~~~~~~~~~~

After a chip reset, the release of soft reset and a relock, port B of every
bank writes zeros to both pages of all 1,024 addresses, one address a cycle.
``STATUS.sweep_busy`` is high while it runs.

Clocks, resets and modes
------------------------

==========  =============================  ========  ==========================  ========
Clock       Source                         func      shift                       bist
==========  =============================  ========  ==========================  ========
rx_clk      port ``rx_clk``                10 ns     40 ns                       10 ns
spi_clk     port ``spi_clk``               100 ns    ``rx_clk`` via clock mux    100 ns
tx_clk      port ``tx_clk``, from rx_clk   10 ns     40 ns                       10 ns
==========  =============================  ========  ==========================  ========

``spi_clk`` is asynchronous to ``rx_clk``. It runs only during a transfer.
Every SPI-domain state that crosses to ``rx_clk`` does so by a toggle handshake
with two-flop synchronizers, and the address and data that it qualifies are held
stable until the next request.

Resets
~~~~~~

===============  ===================================  ================================================  ============
Reset            Source                               Clears                                            Minimum
===============  ===================================  ================================================  ============
chip reset       ``rst_n`` low                        everything; asynchronous assertion                20 ns
soft reset       ``CONTROL.soft_reset`` = 1           the ``rx_clk`` datapath and the frame lock         one SPI write
SPI transfer     ``spi_cs_n`` high                    the SPI bit counter and shift registers           100 ns
===============  ===================================  ================================================  ============

The chip reset asserts asynchronously everywhere. It is released into the
``rx_clk`` domain by a two-flop synchronizer, so the core leaves reset on the
second ``rx_clk`` edge after ``rst_n`` rises. The third edge is the first that
registers an input. The SPI domain has no synchronizer because ``spi_clk`` runs
only during a transfer. A transfer is served if ``rst_n`` rises at least 10 ns
before its first ``spi_clk`` edge, and ignored if ``rst_n`` rises after that
edge. ``rst_n`` must not rise in the 10 ns before the first edge, because a
rise close to that edge can release the transfer-valid flag and the bit
counter in different cycles.

The SPI domain has two reset groups. The bit counter, the shift registers and
the transfer-valid flag are held in reset while ``rst_n`` is low or
``spi_cs_n`` is high, and start at the falling edge of ``spi_cs_n``, half a
period before the first clock edge. The request toggle, the held command,
address and data, the sticky error bit and the synchronizers from the core are
reset by ``rst_n`` alone, so the end of a transfer never disturbs a request in
flight or the error status.

Soft reset holds the ``rx_clk`` datapath in reset: the receive and vote
pipelines, the bank pipelines, the peak finder and track lists, the corridor
filter, the output, and the frame lock. The geometry tables and the other
registers keep their values. While soft reset is set, ``tx_data`` and
``tx_frame`` are low. Its release runs the bank sweep, after which the chip
waits for two markers as after a chip reset. Memory BIST extends soft reset:
the datapath stays in reset until BIST has ended and the macros have left BIST
mode, even if ``CONTROL.soft_reset`` was cleared earlier.

A marker registered at the edge at which the datapath leaves reset, the edge
at which ``STATUS.datapath_reset`` falls, counts. The pad registers are reset
by the chip reset alone and keep registering ``rx_frame`` under soft reset and
BIST, and the frame lock takes that marker at the next edge. After a chip reset
this edge is the third, the first that registers an input; after BIST it is the
one given under Memory BIST; after soft reset is cleared without BIST it is the
edge after the one at which the clearing write lands.

Core ready
~~~~~~~~~~

The core-ready flag is high when the ``rx_clk`` reset has been released and the
last SPI request has been acknowledged. It is synchronized into the SPI domain.
While it is low, writes are refused and reads return zero, and the sticky
error bit is set. Every read returns in its status byte the error bit as it
stood before its edge 16.

Modes
~~~~~

============  ===============  ===========  ===================================
Mode          ``test_mode``    ``scan_en``  State
============  ===============  ===========  ===================================
func          0                0            functional, BIST enable register 0
shift         1                1            scan shift at 25 MHz by ``rx_clk``
bist          0                0            BIST running, macros on BIST ports
============  ===============  ===========  ===================================

Memory BIST
-----------

The BIST controller runs March C- on every macro, all at once:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

It runs with a solid background (all zeros, then all ones) and a checkerboard
background (0x55555555 at even addresses, 0xAAAAAAAA at odd). The banks are
tested first through port A and then through port B. The buffer macros run in
the port A pass. One pass is 10 operations per address, so each background
takes 10,240 cycles and the whole test 40,960 cycles. With entry, exit and the
five-stage read pipeline, ``STATUS.bist_done`` rises 40,969 ``rx_clk`` edges
after the edge at which the start write lands, and the datapath leaves reset
at the next edge if soft reset has been cleared.

Every read port's output is registered at the macro's pins and compared there
with the expected data, because a read leaves only about 1.4 ns at the slow
corner. One fail bit per port runs to the controller, which records the first
failing macro, port and address.

BIST is started by writing ``BIST_CONTROL.start`` while ``CONTROL.soft_reset``
is 1. A start while soft reset is 0 and BIST is idle is refused and sets
``STATUS.bist_refused``. A start while BIST runs is ignored, whatever
``CONTROL.soft_reset`` is. The controller holds ``MEN`` and ``BIST_MEN`` low for
one cycle on each side of every change of ``BIST_EN``, as the macro datasheet
requires.

Scan
----

Full scan covers every flip-flop. There are four balanced chains, stitched by
placement, with scan inputs on ``rx_a[3:0]`` and scan outputs on
``tx_data[3:0]``, shifted at 25 MHz by ``rx_clk``. In test mode the SPI domain is
clocked by ``rx_clk`` through ``htt_clock_mux``, the reset synchronizer and the
SPI transfer reset are bypassed so that ``rst_n`` controls every flip-flop, the
clock gates are opened by ``scan_en``, and every macro port is disabled. No
chain ends on the first stage of a synchronizer.

Units
-----

==================  =======================================  ================================
Unit                Module                                   Macros
==================  =======================================  ================================
word assembler      ``htt_rx``
frame control       ``htt_frame``
sample buffer       ``htt_buffer``                           3 x RM_IHPSG13_1P_1024x32_c2_bm_bist
vote unit           ``htt_vote``
curvature bank      ``htt_bank``, one for each ``k``         1 x RM_IHPSG13_2P_1024x32_c2_bm_bist
peak finder         ``htt_peak``
corridor filter     ``htt_corridor``
output serializer   ``htt_tx``
registers and SPI   ``htt_regs``
memory BIST         ``htt_mbist``
wrappers            ``htt_sram_1p``, ``htt_sram_2p``,
                    ``htt_clock_gate``, ``htt_clock_mux``,
                    ``htt_sync``
==================  =======================================  ================================

The instance names that the floorplan finds are ``u_core.g_bank[k].u_bank.u_sram.u_macro``
for the banks and ``u_core.u_buffer.g_ram[i].u_sram.u_macro`` for the buffers.
Pad instances are ``u_pad_<port>`` or ``u_pad_<port>_<bit>``, and supply pads
``u_pad_vdd_<side>_<i>``, ``u_pad_vss_<side>_<i>``, ``u_pad_iovdd_<side>_<i>``
and ``u_pad_iovss_<side>_<i>``.

Design freeze
-------------

The RTL was frozen at commit ``c21f42a``. From there an RTL change needs a reason from a report, a review or a
failing test, and the change names it. No report of the first full pass through
layout and sign-off asked for one.

Four RTL changes have been made since. This list is the one record of them:

- ``85de1a8``, on the sign-off timing report of the ECO at commit ``f9959ed``:
  setup at the slow corner in ``func`` read -0.754 ns from the corridor
  filter's stage-3 bins (``bin_3_q``) through the 32-entry list compare and the
  keep decision to the transmit register (``second_half_q``), 1.3 ns of it in
  repeaters across the core. The filter registers its keep decision and the
  word (stage 4) before the transmit unit, which adds one cycle: a word leaves
  4,105 cycles after it arrives, inside the two frames plus at most ten cycles
  of the requirements.
- ``f738e53``, on the sign-off timing report of the ECO at commit ``b096fe5``:
  setup at the slow corner in ``func`` read -0.332 ns from the corridor's list
  select (``readout_list``) through the list compare and the 32-way OR of the
  entries' matches to the registered keep decision, 2.7 ns of it in that OR and
  the threshold term. Stage 4 registers the 32 matches, the nonzero flag and the
  threshold flag (34 registers in place of the one decision register), and the
  decision is formed from them in the same cycle, ahead of the transmit unit's
  masks. The latency stays 4,105 cycles.
- ``04e735b``, on a failing test of the relock (case ``relock``, a relock
  during a scan and a relock four cycles into a frame): ``htt_frame`` brings
  out ``relock``, and at the next edge the peak finder stops its scan and its
  count pipeline and takes no clear or count, so both track lists are kept
  (Frame lock).
- ``35e7e71``, on a failing test of the relock (case ``relock_edge``, the
  relock marker registered at the edge of a list clear): the peak finder saves
  a list's counts when it clears it, and a relock in the next cycle puts them
  back and blocks that cycle's entry writes, so the clear is undone.

The ports and the latency are unchanged by the last two.

The outline was fixed at the freeze. The floorplan sizes the core for 52.0% utilization by the
synthesized cells with their scan twins and the macros, and ``make
check-floorplan`` measures 53.0% on the placed and stitched database before the
clock tree, within its tolerance of 3 points:

==========  ===========================  ================
Outline     Size                         Area
==========  ===========================  ================
core        3049.44 x 2033.64 um         6,201,463 um2
die         3829.92 x 2819.88 um         10,799,915 um2
==========  ===========================  ================

The die area is a goal of the design (``die_area_um2``) from the freeze on.
Up to the fourth full pass the floorplan computed the outline from the synthesized
area, so the corridor filter's stage 4 (35 registers) made the core one site
(0.48 um) wider there: core 3049.92 x 2033.64 um (6,202,439 um2), die 3830.40 x
2819.88 um (10,801,268 um2). From the same commit the floorplan holds the core
of the table above (``core_outline`` in the flow settings) and fails if it is off
the site and row grid or smaller than the pads and bank rows need.
