Unit interfaces
===============

This document gives the ports and the cycle timing between the units of
``htt_core``, for the engineers who integrate and verify them. Edge numbers are
those of the pipeline table in the specification. All units run on ``rx_clk``
(``clk``) except the SPI half of ``htt_regs``. Every flip-flop has the
asynchronous core reset ``rst_n`` (the synchronized chip reset). Datapath units
also take ``dp_reset``, a registered synchronous clear that is high while soft
reset or BIST holds the datapath. Clock gates take ``scan_en`` as their test
enable.

Core structure
--------------

``htt_chip`` holds the pads and ``u_core`` (``htt_core``). The ``rx_clk`` pad's
output is the core clock, and it also drives the ``tx_clk`` output pad. The
ports of ``htt_core`` are those of the chip without ``tx_clk``, plus ``clk``
for the clock.

==================  ===============================================================
Instance            Module
==================  ===============================================================
u_reset_sync        ``htt_sync`` on ``rst_n``, bypassed by ``test_mode``
u_regs              ``htt_regs``
u_frame             ``htt_frame``
u_rx                ``htt_rx``
u_vote              ``htt_vote``
g_bank[k].u_bank    ``htt_bank``, k = 0 to K - 1
u_peak              ``htt_peak``
u_buffer            ``htt_buffer``
u_corridor          ``htt_corridor``
u_tx                ``htt_tx``
u_mbist             ``htt_mbist``
==================  ===============================================================

Geometry entries are passed as one 49-bit vector: bits 15:0 offset, 27:16
pitch, 39:28 step, 48:40 threshold.

htt_bank
--------

One instance per curvature bin. The vote and scan operations arrive from
registers in ``htt_vote`` and ``htt_peak`` and are stable in the cycle that ends
at their read edge ``r``. They never arrive in the same cycle. Port A reads at
``r``, ``rd_q`` is registered at ``r + 1``, and port B writes at ``r + 2``. The
sweep write goes to port B at the edge that ends the cycle in which
``sweep_valid`` is high.

===================  =====  ======  ==========================================================
Port                 Dir    Width   Function
===================  =====  ======  ==========================================================
vote_valid           in     1       vote read at the next edge
vote_addr            in     10      angle bin
vote_page            in     1       page of the vote's frame
vote_group           in     4       row group
vote_first           in     1       slot 0 of a frame: take zero as the old page mask
scan_valid           in     1       scan read at the next edge
scan_addr            in     10      angle bin
scan_page            in     1       page being scanned
sweep_valid          in     1       write zero to both pages at the next edge
sweep_addr           in     10      swept address
count_valid          out    1       high after edge ``r + 2`` of a scan operation
count                out    5       set bits of the merged page mask
bist_*               in             BIST bus, see below
bist_fail_a          out    1       port A read mismatch
bist_fail_b          out    1       port B read mismatch
===================  =====  ======  ==========================================================

htt_peak
--------

``scan_start`` is high in the cycle that ends at edge 2,052 of frame ``n`` when
frame ``n`` was processed, with ``scan_page`` = ``n mod 2``. The peak finder
then drives ``scan_valid``, ``scan_addr`` and ``scan_page_out`` to all banks so
that bin ``a`` is read at edge 2,053 + 2a. It takes the banks' counts, decides
the peaks, clears the list at edge 2,057 and writes peaks at edge 2,058 + 2a,
and those of bin 1,023 at edge 4,103. ``relock`` stops the scan and its count
pipeline at the next edge and takes no clear and no count in its own cycle. A
clear that took effect at the edge that registered the relock marker is undone
in that cycle, from the counts saved at the clear, and the cycle's entry writes
are blocked. A relock so leaves both lists as they stood before it (see
``htt_frame``).

===================  =====  ========  ========================================================
Port                 Dir    Width     Function
===================  =====  ========  ========================================================
relock               in     1         stop the scan, keep both lists
scan_start           in     1         start the scan of a page
scan_page            in     1         page to scan, which is also the list to fill
min_count            in     5         PEAK_MIN_COUNT
scan_valid           out    1         scan operation to every bank
scan_addr            out    10
scan_page_out        out    1
count_valid          in     K
count                in     K x 5
readout_list         in     1         list that the corridor filter reads
track_valid          out    32        entries of that list
track_bin            out    32 x 10
track_k              out    32 x 4
reg_list             in     1         register read port: list
reg_entry            in     5         register read port: entry
reg_entry_data       out    32        TRACK_LIST format, combinational from reg_list and reg_entry
track_status         out    32        TRACK_STATUS format
===================  =====  ========  ========================================================

htt_frame
---------

Frame lock, frame numbering, the datapath reset and the sweep. Every output but
``relock`` is registered, and ``relock`` is decoded from registers only. Cycle
``c`` of a frame is the cycle that ends at edge ``c + 1`` of that frame.

===================  =====  ========  ========================================================
Port                 Dir    Width     Function
===================  =====  ========  ========================================================
marker               in     1         ``rx_frame`` as registered in ``htt_rx``
soft_reset           in     1         CONTROL.soft_reset
bist_hold            in     1         from ``htt_mbist``
dp_reset             out    1         datapath clear while soft reset or BIST holds the datapath
datapath_reset       out    1         STATUS.datapath_reset
locked               out    1         STATUS.locked
stray_count          out    16        STRAY_MARKERS
sweep_valid          out    1         to every bank, and STATUS.sweep_busy
sweep_addr           out    10
word_valid           out    1         cycle ``2s + 1`` of a processed frame (buffer write, vote)
word_first           out    1         with ``word_valid`` for slot 0
page                 out    1         page of the current frame, valid from edge 1
buffer_write         out    3         one-hot, buffer written at the next edge
buffer_read          out    3         one-hot, buffer read at the next edge
buffer_addr          out    10        slot of that write or read
read_valid           out    1         cycle ``4,098 + 2s`` of a processed frame ``n``
read_first           out    1         with ``read_valid`` for slot 0
read_page            out    1         ``n mod 2`` of the frame being read
scan_start           out    1         see ``htt_peak``
scan_page            out    1
relock               out    1         in the cycle in which the relock marker is registered
===================  =====  ========  ========================================================

A relock restarts the frame numbering, so the relock frame is frame 0 with page
0 and buffer 0. Markers before the first lock are not counted in
``stray_count``. At a relock ``htt_frame`` stops the buffer, vote and readout
enables at the next edge, and ``sweep_valid`` rises at that edge. The sweep
takes port B ahead of the bank operations still in flight, so their writes are
lost. ``relock`` is high in the cycle in which the relock marker is
registered, and at the next edge ``htt_peak`` stops a scan in flight and the
count pipeline behind it. The list that the scan would clear or fill keeps its
entries and its count as they stood after the edge that registered the marker,
except that a clear at that edge is undone, and the other list is kept. The
readout already in the corridor pipeline is
launched on ``tx_data`` up to the eighth edge after the edge that registers the
relock marker, and ``tx_data`` is zero from the ninth edge.

htt_regs
--------

The SPI slave, the handshake, the registers and the geometry tables.

===================  =====  ========  ========================================================
Port                 Dir    Width     Function
===================  =====  ========  ========================================================
clk                  in     1         rx_clk
rst_n                in     1         core reset, synchronized
chip_rst_n           in     1         raw ``rst_n`` from the pad, for the SPI domain
test_mode            in     1         selects ``clk`` for the SPI domain, bypasses its resets
scan_en              in     1         clock gate test enable
spi_clk              in     1         from the pad
spi_cs_n             in     1
spi_mosi             in     1
spi_miso             out    1
soft_reset           out    1         CONTROL.soft_reset
bist_start           out    1         one-cycle pulse on a write of BIST_CONTROL.start
min_count            out    5
corridor_width       out    6
vote_row             in     6         table read port for the vote unit
vote_geometry        out    49        combinational
readout_row          in     6         table read port for the corridor filter
readout_geometry     out    49        combinational
locked               in     1         STATUS
sweep_busy           in     1         STATUS
datapath_reset       in     1         STATUS
bist_status          in     6         busy, done, pass, refused, fail recorded, port
bist_fail_macro      in     4
bist_fail_addr       in     10
bist_fail_map        in     2K + 3    BIST_FAIL_MAP
stray_count          in     16
reg_list             out    1         track-list read port
reg_entry            out    5
reg_entry_data       in     32
track_status         in     32
===================  =====  ========  ========================================================

htt_mbist
---------

The controller drives one registered BIST bus to every macro's local logic.
For a read, ``bist_data`` carries the expected data. ``bist_port`` selects port
A (0) or port B (1) of the banks; the buffers take part only when it is 0.
The macro's local logic registers the bus at the next edge and drives the macro
pins from those registers, so an operation issued by the controller's registers
at edge ``c`` reaches the macro at ``c + 2``. Read data are registered at
``c + 3`` and the fail bit at ``c + 4``, and the controller samples the fail
bit at ``c + 5``.

===================  =====  ========  ========================================================
Port                 Dir    Width     Function
===================  =====  ========  ========================================================
start                in     1         from ``htt_regs``
soft_reset           in     1         a start is accepted only while this is 1
bist_en              out    1         BIST_EN of every macro
bist_men             out    1         BIST_MEN of the selected port
bist_port            out    1
bist_wen             out    1
bist_ren             out    1
bist_addr            out    10
bist_data            out    32        write data, or expected data for a read
fail                 in     2K + 3    bit 2k bank k port A, 2k + 1 bank k port B, 2K + i buffer i
bist_hold            out    1         keep the datapath in reset
busy, done, pass     out    1 each
refused              out    1
fail_valid           out    1
fail_macro           out    4
fail_port            out    1
fail_addr            out    10
fail_map             out    2K + 3    every port that failed in the last run
===================  =====  ========  ========================================================
