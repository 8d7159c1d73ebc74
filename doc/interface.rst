==================
Interface
==================

This document gives what you see at the ports and registers of ``bpmd_top`` and ``bpmd_part``, enough to build a
testbench from. Timing within the pipeline and the arithmetic are in the design specification.

Top ports
=========

All ports except ``reg_*`` and ``reg_clk`` are in the ``clk`` domain. W is ``TWIDDLE_BITS``.

==================  =====  =====  ===================================================================================
port                dir    width  function
==================  =====  =====  ===================================================================================
``clk``             in     1      main clock, 0.9375 ns
``rst_n``           in     1      clk-domain reset, active low, asynchronous at the pin
``fft_valid``       in     1      input beat valid, no backpressure
``fft_data``        in     512    channel c in bits 32c+31:32c, Q in the high 16 bits, I in the low 16 bits
``ang_valid``       out    1      output beat valid
``ang_data``        out    576    channel c in bits 36c+35:36c, Q in the high 18 bits, I in the low 18 bits
``reg_clk``         in     1      register port clock, 4.0 ns, asynchronous to ``clk``
``reg_rst_n``       in     1      reg_clk-domain reset, active low, asynchronous at the pin
``reg_req``         in     1      request, held until ``reg_ack``
``reg_we``          in     1      1 for a write, held with ``reg_req``
``reg_addr``        in     16     word address, held with ``reg_req``
``reg_wdata``       in     32     write data, held with ``reg_req``
``reg_ack``         out    1      one-cycle acknowledge
``reg_rdata``       out    32     read data in the cycle of ``reg_ack``
``scan_en``         in     1      scan shift enable
``scan_in``         in     9      scan inputs: chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
``scan_out``        out    9      scan outputs
==================  =====  =====  ===================================================================================

Output data while invalid
-------------------------

``ang_data`` holds the data of the last valid beat while ``ang_valid`` is low. From the fall of ``rst_n`` until the
first valid beat after ``rst_n`` rises, ``ang_data`` is undefined while ``ang_valid`` is low. ``reg_rdata`` is zero in
every cycle without ``reg_ack``, and in the ``reg_ack`` cycle of a write.

Input and output beats
----------------------

Beats enter slot-major: for range bin r, 256 beats of slot 0 (Doppler bins 0 to 255), then slots 1, 2 and 3. Gaps of any
length are allowed between beats. Beats leave cell-major: for each of the 256 cells of a range bin in Doppler order, four
consecutive beats, transmit 0 to 3. A range bin's output is 1024 beats without gaps. Bins follow each other without gaps
when the input is continuous.

``ang_data`` has no cell marker. The angle engine counts beats from the first beat after an enable. A ``rst_n`` in the
middle of a cell can cut the cell short, so the angle engine must clear its beat count after every ``rst_n`` and before
the next enable. A disable never cuts a cell or a range bin short. After the ``rst_n`` pin falls, ``ang_`` gives at most
three more beats, each correct, and ``ang_valid`` then stays low.

Register map
============

Addresses are 16-bit word addresses. A register narrower than 32 bits reads its unused bits as zero. Every address not
listed reads as zero and ignores writes, and is acknowledged like any other.

===============  ============  ======  ==========  ====================================================================
address          name          access  reset       function
===============  ============  ======  ==========  ====================================================================
0x0000           CONTROL       RW      0           bit 0 ``ENABLE``
0x0001           STATUS        RO      0           bit 0 ``BUSY``, bit 1 ``ENABLED``
0x0002           ERROR         RW1C    0           bit 0 ``ENABLE_REFUSED``, bit 1 ``TABLE_REFUSED``, bit 2
                                                   ``LINK_REFUSED``; write 1 to clear a bit
0x0003           BEAT_COUNT    RO      0           beats written since the last accepted enable, those of a bin that
                                                   a disable discards included, 32 bits, wraps
0x0100 - 0x01FF  TABLE         RW      kept        phase table word i at 0x0100 + i: ``{s_i, c_i}``, 16 bits each
0x0200 - 0x03FF  LINK          RW      see below   partition p = address bits 8:6, link register a = bits 5:0,
                                                   data in bits 15:0
===============  ============  ======  ==========  ====================================================================

CONTROL
-------

A write of ``ENABLE`` = 1 in state IDLE enables decoding, clears ``BEAT_COUNT`` and starts the write counters at range
bin 0. A write of ``ENABLE`` = 1 while ``BUSY`` is 1 is refused: nothing changes and ``ENABLE_REFUSED`` is set. A write of
``ENABLE`` = 0 is always accepted. In CAPTURE it stops capture at once and the decoder drains. A disable carried out in
cycle s takes the beats presented at ``fft_`` up to cycle s-1 and drops those from cycle s on. Writing 0 while already disabled
changes nothing. The enable or disable has taken effect when ``reg_ack`` is given. ``ENABLE`` and ``ENABLED`` read 1 only
in CAPTURE, so they read 0 while the decoder drains with ``BUSY`` at 1.

TABLE
-----

The phase table holds 256 words of 32 bits in one single-port SRAM that the phase generator reads while decoding. It is
not reset. A table read or write while ``BUSY`` is 1 is refused: a write changes nothing, a read returns zero, and
``TABLE_REFUSED`` is set. Both are acknowledged.

LINK
----

A write to the window sends a link write frame to partition p with register a and ``reg_wdata[15:0]``. A read sends a
read frame and returns the partition's 16-bit answer in ``reg_rdata[15:0]``. A link write while ``BUSY`` is 1 is refused:
no frame is sent and ``LINK_REFUSED`` is set. Link reads are allowed while busy. Each access is acknowledged when its
frame has been sent (write) or its answer received (read). From the first cycle of ``reg_req`` to the cycle of
``reg_ack``, a link write takes 10 or 11 ``reg_clk`` cycles and a read 16. The master has no time-out, since every partition answers every read.

Requests that meet
------------------

=====================================  ==============================================================================
case                                   outcome
=====================================  ==============================================================================
table access while busy                refused, ``TABLE_REFUSED``; the phase generator keeps the SRAM port
enable while busy                      refused, ``ENABLE_REFUSED``
link write while busy                  refused, ``LINK_REFUSED``
link read while busy                   carried out
disable while a bin is read            the bin and any complete bin are read out in full, then IDLE
two requests                           impossible: one request at a time, the next from the cycle after ``reg_ack``
request while either side in reset     not taken; taken once both sides have left reset, if still held
request pending at a reset             not acknowledged, unless its acknowledge was already crossing back; then it is
                                       given with correct data: it rises at one of the first three rising ``reg_clk``
                                       edges after the reset pin falls. A request that was not acknowledged is carried
                                       out after both sides leave reset, if still held, so its effect can repeat (a
                                       second enable is refused, a link write frame is sent again). A request sampled
                                       at one of the first three rising ``reg_clk`` edges after a reset pin falls can
                                       still be taken, and is then a request pending at that reset
``reg_rst_n`` during a link access     the frame finishes, the result is dropped, no ``reg_ack``
``rst_n`` during a link access         frame and partitions reset together; no ``reg_ack``; request carried out
                                       again after reset if still held
FFT beat during ``rst_n`` or IDLE      dropped
=====================================  ==============================================================================

Link frame
==========

``cfg_sdi`` and ``cfg_sdo`` idle at 0 and carry one bit a ``clk`` cycle, most significant bit first.

==========  ======  ====================================================================
frame       bits    content
==========  ======  ====================================================================
request     24      start bit 1, write flag, register address (6 bits), data (16 bits)
answer      17      start bit 1, data (16 bits)
==========  ======  ====================================================================

Every request carries 16 data bits; a read ignores them. A partition answers a read only. The answer's start bit is
presented at ``cfg_sdo`` 2 to 6 cycles after the last request bit was presented at ``cfg_sdi``. The master sends the next
request no earlier than the cycle after the last bit of the answer has arrived (read) or after the last request bit
(write).

Partition link registers
------------------------

=========  ==========  ======  ======  =====================================================================
address    name        access  reset   function
=========  ==========  ======  ======  =====================================================================
0x00       CONTROL     RW      0       bit 0 ``ROUND``: 0 saturates each 19-bit sum to 18 bits, 1 rounds it by
                                       one bit; bits 2:1 ``MASK``: bit m forces channel 2p+m to zero
0x01       SAT_COUNT   RW      0       output beats with a clipped component, stops at 65535; a write clears it
0x02       CODE_ROW    RW      0x3210  code row and sign of each transmit, in the ECO partition only; reserved
                                       in the frozen partition
0x03-0x3F  reserved    --      --      read as zero, writes ignored
=========  ==========  ======  ======  =====================================================================

At the partition's pins, a write to CONTROL whose last request bit is presented at ``cfg_sdi`` in cycle c applies to
every beat presented at ``vc_`` from cycle c+3 on. A write to SAT_COUNT with its last request bit in cycle c clears
it, so that clipped beats presented at ``vc_`` up to cycle c+1 are not in the count and those from cycle c+2 on are.

Code-row select (ECO)
---------------------

The partition after the code-row select ECO has the link register CODE_ROW, which sets the Hadamard row and the sign
that each transmit output decodes. In the frozen partition address 0x02 is reserved and reads as zero. You reach
partition p's CODE_ROW at register-port address 0x0202 + 0x40 p, with the data in ``reg_wdata[15:0]`` and
``reg_rdata[15:0]``.

============  ========  =====  ============================================================
bits          field     reset  function
============  ========  =====  ============================================================
1:0           ROW0      0      code row that transmit 0 (beat 0) decodes
2             SIGN0     0      1 negates transmit 0
5:4           ROW1      1      code row of transmit 1
6             SIGN1     0      1 negates transmit 1
9:8           ROW2      2      code row of transmit 2
10            SIGN2     0      1 negates transmit 2
13:12         ROW3      3      code row of transmit 3
14            SIGN3     0      1 negates transmit 3
3, 7, 11, 15  reserved  0      read as zero, writes ignored
============  ========  =====  ============================================================

Beat j of a cell carries (-1)^SIGNj times the sum of the four rotated slots weighted by Hadamard row ROWj, and the
design specification gives the arithmetic. The reset value 0x3210 gives the frozen decode exactly, so a system that
never writes CODE_ROW sees the frozen design's output. Every transmit, transmit 0 included, takes any row and either
sign, and slot 0 takes the sign SIGNj in every row.

To map out a failed transmitter, you give its beat the row of a healthy neighbour and leave its sign at 0. For example,
if transmitter 2 fails, wait for ``BUSY`` = 0, write 0x3310 to CODE_ROW of all eight partitions (addresses 0x0202,
0x0242, 0x0282, 0x02C2, 0x0302, 0x0342, 0x0382 and 0x03C2), read each one back, and enable. Beat 2
then repeats beat 3, so virtual channel 32 + c equals virtual channel 48 + c for every receive channel c, and beats 0,
1 and 3 are unchanged. A clipped beat 3 then counts twice in ``SAT_COUNT``. Writing 0x3210 restores the frozen decode.

A write to CODE_ROW while ``BUSY`` is 1 is refused like every link write. No frame is sent, CODE_ROW keeps its value
and ``LINK_REFUSED`` is set. A read while busy is carried out and returns the current value. A new setting therefore
applies from the first cell after the next enable, to whole cells only. At the partition's pins, a write whose last
request bit is presented at ``cfg_sdi`` in cycle c applies its rows to every slot read presented at ``rd_`` from cycle
c-2 on, and its signs to every beat presented at ``vc_`` from cycle c+4 on. Earlier reads and beats keep the old
setting. The top never lets a write meet a cell in this way.

=============================  ===============================================================================
case                           outcome
=============================  ===============================================================================
``rst_n``                      CODE_ROW of every partition returns to 0x3210, also when a write frame is cut
                               short
access after ``rst_n``         a request held from the first cycle after ``rst_n`` is carried out once both
                               sides have left reset, so a write sets CODE_ROW and a read returns 0x3210
``reg_rst_n``                  CODE_ROW keeps its value; a write frame already started finishes and takes effect
                               without ``reg_ack``, and is sent again if the request is still held
access after ``reg_rst_n``     a request held from the first cycle after ``reg_rst_n`` is carried out once both
                               sides have left reset
link frame after ``rst_n``     at the partition's pins, a start bit at ``cfg_sdi`` in the first cycle in which
                               ``rst_n`` is high is dropped, since the pin register still holds the reset; a frame
                               that starts in the next cycle or later is taken, as for every link register
=============================  ===============================================================================

Partition ports
===============

Every input is registered at the pin and every output comes from a register. All ports are in the ``clk`` domain. The
``wr_``, ``rd_`` and ``ph_`` ports take commands in the order and with the offsets given in the design specification.

==================  =====  =====  ================================================================================
port                dir    width  function
==================  =====  =====  ================================================================================
``clk``             in     1      main clock
``rst_n``           in     1      synchronous reset from the top's reset pipeline, active low
``wr_valid``        in     1      write command valid
``wr_buffer``       in     1      buffer (range bin parity)
``wr_slot``         in     2      slot k
``wr_bin``          in     8      Doppler bin n, the SRAM address
``wr_data``         in     64     channel 2p in bits 31:0, channel 2p+1 in bits 63:32, I low
``rd_valid``        in     1      read command valid
``rd_buffer``       in     1      buffer
``rd_slot``         in     2      slot k
``rd_bin``          in     8      Doppler bin n
``ph_cos``          in     W      twiddle C of the read presented at ``rd_`` two cycles earlier
``ph_sin``          in     W      twiddle S of the same read
``vc_valid``        out    1      output beat valid
``vc_data``         out    72     channel 2p in bits 35:0, channel 2p+1 in bits 71:36, I low
``cfg_sdi``         in     1      link request bits
``cfg_sdo``         out    1      link answer bits
``scan_en``         in     1      scan shift enable
``scan_in``         in     4      scan chain inputs
``scan_out``        out    4      scan chain outputs
==================  =====  =====  ================================================================================

``vc_data`` holds the last valid beat while ``vc_valid`` is low. From the fall of ``rst_n`` until the first valid beat
after ``rst_n`` rises, ``vc_data`` is undefined while ``vc_valid`` is low.

The partition expects the four slot reads of a cell in order, slot 0 first, each with its ``ph_`` word exactly two
cycles later. The top issues them in consecutive cycles, and gaps between them are allowed. A read and a write of the
same bank are never presented in one cycle. Writes may come in any order. ``ph_cos`` and ``ph_sin`` come from the table
and its quadrant fix-up, so they never carry -2^(W-1). Any other read sequence gives undefined output.
