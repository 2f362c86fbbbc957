Interface
=========

This document specifies what is seen at the ports and registers of ``htt_chip``,
fully enough to verify the chip from. The function and the timing inside the
chip are described in the specification.

Ports
-----

=================  =====  ======  ====================================================================
Port               Dir    Edge    Function
=================  =====  ======  ====================================================================
``rx_clk``         in     west    forwarded receive clock, the core clock, 100 MHz
``rx_a[7:0]``      in     west    lane A: word bits 31:24, then 23:16. Scan inputs 0 to 3 on ``rx_a[3:0]``
``rx_b[7:0]``      in     west    lane B: word bits 15:8, then 7:0
``rx_frame``       in     west    high in the first cycle of slot 0 of a frame
``tx_clk``         out    east    forwarded transmit clock, ``rx_clk`` through the clock tree
``tx_data[15:0]``  out    east    word bits 31:16, then 15:0. Scan outputs 0 to 3 on ``tx_data[3:0]``
``tx_frame``       out    east    high in the first cycle of output slot 0 of a processed frame
``spi_clk``        in     north   SPI clock, mode 0, up to 10 MHz
``spi_cs_n``       in     north   SPI chip select, active low
``spi_mosi``       in     north   SPI data in
``spi_miso``       out    north   SPI data out, low outside the data phases
``rst_n``          in     north   chip reset, active low, asynchronous assertion
``scan_en``        in     north   scan shift enable
``test_mode``      in     north   test mode
=================  =====  ======  ====================================================================

Receive timing
~~~~~~~~~~~~~~

``rx_a``, ``rx_b`` and ``rx_frame`` are sampled on the rising edge of
``rx_clk``. They are valid from 1.0 ns to 4.5 ns after the rising edge at the
pin that precedes the sampling edge (the front end's clock-to-out). A word
arrives in two consecutive cycles. The first cycle of each slot follows from
the frame marker, since slot ``s`` starts ``2s`` cycles after the marker.

Transmit timing
~~~~~~~~~~~~~~~

``tx_data`` and ``tx_frame`` are launched on the rising edge of ``tx_clk`` and
are valid at the pins within 4.0 ns of the ``tx_clk`` edge that launched them,
into a board load of 10 pF. The first half of output slot ``s`` of frame ``n``
is launched 4,105 cycles after the edge that registered the first byte of slot
``s`` of frame ``n``. Slots that carry no word are all zeros.

SPI transfers
-------------

The SPI port runs in mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_clk`` and ``spi_miso`` changes on the falling edge. Bits are sent most
significant first. One transfer, framed by ``spi_cs_n`` low, carries one
access. Rising edges are numbered from 1 in each transfer.

============  =============  ============================================================
Edges         Line           Content
============  =============  ============================================================
1             ``spi_mosi``   1 for a write, 0 for a read
2 to 16       ``spi_mosi``   word address, bits 14:0
17 to 48      ``spi_mosi``   write data, bits 31:0 (write only)
17 to 24      ``spi_miso``   status byte: bit 7 core ready, bit 6 error, bits 5:0 zero (read only)
25 to 56      ``spi_miso``   read data, bits 31:0 (read only)
============  =============  ============================================================

A write request is issued at rising edge 48 and a read request at rising edge
16. A write lands in the core at the third ``rx_clk`` edge after edge 48, or at
the fourth when the request misses the setup of the first. A transfer that
ends before its request edge issues nothing. Edges after 48 of a write and
after 56 of a read are ignored, and ``spi_miso`` is low there.
``spi_cs_n`` must stay high for at least 100 ns between transfers.

The status byte reports the core-ready flag as seen at edge 16 and the sticky
error bit. Bit 6 is the error bit as it stood before edge 16, so a read refused
at edge 16 is reported by the next read. The error bit is set when a write or
a read is refused because the core is not ready, and when a read is not
answered. It is cleared at edge 24 of a read whose status byte reported it, and
by ``rst_n``. Edge 24 clears the bit only when the read is answered. It is not
cleared by ``spi_cs_n``.

While the core is not ready (the ``rx_clk`` domain is in chip reset, or the
previous request has not been acknowledged), a write is refused and changes
nothing, and a read returns zero data. A write is judged at its edge 48 and a
read at its edge 16. A stopped ``rx_clk`` is seen at the first request that it
does not acknowledge: that request is held and is served when the clock runs
again, and every later transfer is refused until then. A read accepted at edge
16 whose data have not returned by edge 24 returns zero data and sets the error
bit.

A transfer is served if ``rst_n`` rises at least 10 ns before its first
``spi_clk`` edge, and ignored as a whole if ``rst_n`` rises after that edge.
``rst_n`` must not rise in the 10 ns before the first edge.

Registers
---------

Addresses are word addresses. Unmapped addresses read as zero, and writes to
them or to read-only registers are ignored. All registers are reset by
``rst_n``. Soft reset does not change a register, but it clears the status it
reports on the datapath.

==============  ===================  ======  ===========  =======================================================
Address         Name                 Access  Reset        Fields
==============  ===================  ======  ===========  =======================================================
0x0000          ID                   RO      0x485401KK   bits 7:0 the curvature bin count ``K``
0x0001          CONTROL              RW      0x00000000   bit 0 soft_reset
0x0002          BIST_CONTROL         WO      0x00000000   bit 0 start (writing 1 requests a BIST run),
                                                          reads as zero
0x0003          STATUS               RO      see fields   bit 0 locked, 1 sweep_busy, 2 bist_busy, 3 bist_done,
                                                          4 bist_pass, 5 bist_refused, 6 datapath_reset
0x0004          BIST_RESULT          RO      0x00000000   bits 9:0 fail address, bit 10 fail port (0 A, 1 B),
                                                          bits 15:12 fail macro, bit 16 fail recorded
0x0005          PEAK_MIN_COUNT       RW      0x00000003   bits 4:0
0x0006          CORRIDOR_WIDTH       RW      0x00000004   bits 5:0, in angle bins
0x0007          STRAY_MARKERS        RO      0x00000000   bits 15:0, saturating count of markers off the locked phase
0x0008          TRACK_STATUS         RO      0x00000000   bits 5:0 entries in list 0, 13:8 entries in list 1,
                                                          23:16 overflow of list 0, 31:24 overflow of list 1
0x0009          BIST_FAIL_MAP        RO      0x00000000   bit 2k bank k port A, bit 2k + 1 bank k port B,
                                                          bit 2K + i buffer i: the ports that failed
0x0100 + row    GEOMETRY_A[row]      RW      0x00000000   bits 15:0 offset, bits 27:16 pitch
0x0140 + row    GEOMETRY_B[row]      RW      0x00000000   bits 11:0 step, bits 20:12 threshold
0x0200 + e      TRACK_LIST_0[e]      RO      0x00000000   bits 9:0 angle bin, 13:10 curvature bin, 20:16 count,
                                                          bit 31 valid
0x0220 + e      TRACK_LIST_1[e]      RO      0x00000000   as TRACK_LIST_0
==============  ===================  ======  ===========  =======================================================

Fail macros are numbered 0 to ``K - 1`` for the banks and ``K`` to ``K + 2``
for the buffers. ``STATUS.datapath_reset`` is high while the datapath is held
in reset by soft reset or by BIST. ``BIST_FAIL_MAP`` collects every port that failed a compare in the last run,
while ``BIST_RESULT`` holds the first failing read (the lowest port number
where several fail at once). ``bist_done`` and ``bist_pass`` keep the
result of the last run until the next accepted start, and ``bist_refused`` is
cleared by the next accepted start. ``STRAY_MARKERS``, ``TRACK_STATUS`` and the
track lists are cleared by soft reset. Overflow counts saturate at 255 and
restart at every fill of their list. A track-list entry that is not valid
reads as zero, and so do unused register bits.

Shared resources
----------------

The following cases meet on one address or resource. Each has a defined
outcome.

+------------------------------------------------+-------------------------------------------------------------------+
| Case                                           | Outcome                                                           |
+================================================+===================================================================+
| Geometry write while soft reset is set         | Lands at once. This is the intended way to load the tables.       |
+------------------------------------------------+-------------------------------------------------------------------+
| Geometry, ``PEAK_MIN_COUNT`` or                | Lands at once. The three frames in flight may use either value,   |
| ``CORRIDOR_WIDTH`` write while frames run      | and a frame voted with the old geometry may be filtered with the  |
|                                                | new. Frames that start after the write are exact.                 |
+------------------------------------------------+-------------------------------------------------------------------+
| SPI geometry write and a datapath table read   | The write lands at one ``rx_clk`` edge. A read in the same cycle  |
| in the same cycle                              | sees the old entry, and every later read the new one.             |
+------------------------------------------------+-------------------------------------------------------------------+
| Track-list read while the list fills           | The list is cleared at edge 2,057 of the frame and filled in      |
|                                                | scan order. A read returns the entry as it is at the ``rx_clk``   |
|                                                | edge that serves it: either invalid, or the new frame's entry.    |
+------------------------------------------------+-------------------------------------------------------------------+
| Two track-list or status reads                 | Each read is served in order. Each transfer carries one access.   |
+------------------------------------------------+-------------------------------------------------------------------+
| BIST start while soft reset is 0 and BIST is   | Refused. ``STATUS.bist_refused`` is set and nothing else changes. |
| idle                                           |                                                                   |
+------------------------------------------------+-------------------------------------------------------------------+
| BIST start while BIST runs                     | Ignored, whatever ``soft_reset`` is. ``bist_refused`` is not set. |
+------------------------------------------------+-------------------------------------------------------------------+
| Soft reset cleared while BIST runs             | BIST runs to its end. The datapath leaves reset at the edge after |
|                                                | ``STATUS.bist_done`` rises, and then the bank sweep runs. A       |
|                                                | marker registered at that edge counts (specification, Resets).    |
+------------------------------------------------+-------------------------------------------------------------------+
| Write while the core is not ready              | Refused, error bit set, nothing changes.                          |
+------------------------------------------------+-------------------------------------------------------------------+
| Read while the core is not ready               | Returns zero data and sets the error bit.                         |
+------------------------------------------------+-------------------------------------------------------------------+
| ``rst_n`` rises during a transfer              | Served if it rises at least 10 ns before the first ``spi_clk``    |
|                                                | edge, ignored if it rises after that edge. It must not rise in    |
|                                                | the 10 ns before the first edge.                                  |
+------------------------------------------------+-------------------------------------------------------------------+
| ``spi_cs_n`` rises after a write's edge 48     | The write completes. The request and its data are held by         |
|                                                | registers that only ``rst_n`` resets.                             |
+------------------------------------------------+-------------------------------------------------------------------+
| Stray marker                                   | Counted in ``STRAY_MARKERS`` and ignored.                         |
+------------------------------------------------+-------------------------------------------------------------------+
| Two markers in a row at a new phase            | Relock at the second. That frame is not processed and frames in   |
|                                                | flight are dropped. Words of the old phase can be launched up to  |
|                                                | the eighth edge after the edge that registers the second marker,  |
|                                                | and output is then empty until the next frame leaves two frames   |
|                                                | later.                                                            |
+------------------------------------------------+-------------------------------------------------------------------+

Minimum reset lengths
---------------------

``rst_n`` must be low for at least 20 ns. ``spi_cs_n`` must be high for at least
100 ns between transfers. Soft reset lasts from the write that sets it to the
write that clears it. After ``rst_n`` rises, the first SPI transfer may start
at once: its request is served once the core is ready, which takes two
``rx_clk`` cycles and two ``spi_clk`` edges.
