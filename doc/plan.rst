=====================================
Indigobird-BPMD design specification
=====================================

Indigobird-BPMD is the BPM-MIMO Hadamard decoder of the imaging-radar SoC. The radar transmits on 4 antennas with
Hadamard-coded chirps and receives on 16 channels. After the Doppler FFT, every receive channel gives four range-Doppler
maps, one for each code slot. The decoder rotates slot k of signed Doppler bin d by -2 pi k d / 1024 and then runs a
4-point Walsh-Hadamard transform across the slots. The result is 64 virtual channels for every range-Doppler cell, which
go to the angle engine.

The design has two levels. The partition ``bpmd_part`` holds the memories and arithmetic of two receive channels and is
placed eight times, as four mirrored pairs along a central spine. The top ``bpmd_top`` holds the spine: input fan-out,
output gather, cell sequencer, phase generator and register port. Both levels run on ``clk`` at 1.0667 GHz (0.9375 ns).
The register port runs on ``reg_clk`` at 250 MHz, asynchronous to ``clk``.

The ports, registers and link frame are given in the interface document. This document gives the arithmetic, the
ordering rules, the pipeline, the states, the resets, and the floorplan and clocking that the implementation follows.

Data flow
=========

For each range bin the FFT delivers 1024 beats of 512 bits: slot 0 for Doppler bins 0 to 255, then slots 1, 2 and 3.
The top registers each beat, cuts it into eight 64-bit words and sends partition p the word of channels 2p and 2p+1
with a write command (buffer, slot, bin). The partition writes the word into bank (buffer, slot) at address bin.

Once a range bin is complete, the sequencer issues its 256 cells in Doppler order, one every four cycles. A cell is
four slot reads in consecutive cycles, slot 0 first. For each slot read the phase generator sends the twiddle of that
slot and bin to every partition. The partition rotates its two samples, adds or subtracts them into four accumulators
per channel, and after slot 3 sends the four transmit outputs of both channels, one transmit per beat. The top joins
the eight partitions' words into one 576-bit output beat. Beat j of a cell carries transmit j of all 16 receive
channels, so virtual channel 16j + c is transmit j of receive channel c.

Arithmetic
==========

Samples
-------

An input sample is 16-bit two's complement I and Q. Channel c of an FFT beat is ``fft_data[32c+31:32c]`` with I in the
low half. Doppler bin n (0 to 255, natural FFT order) stands for the signed bin d = n for n < 128 and d = n - 256 for
n >= 128.

Phase index and table
---------------------

Slot k of bin n is rotated by theta = 2 pi p / 1024, where the phase index is

    p = (k d) mod 1024, a 10-bit number.

The two top bits of p are the quadrant q and the low eight bits the table index i. W is the parameter
``TWIDDLE_BITS`` (12 to 16), which ``bpmd_top`` passes to every partition; the build sets both levels from make's
``TWIDDLE_BITS`` (default 12). Table entry i holds

    c_i = min(round(cos(2 pi i / 1024) 2^(W-1)), 2^(W-1) - 1)

    s_i = min(round(sin(2 pi i / 1024) 2^(W-1)), 2^(W-1) - 1)

where round() rounds half away from zero. Both are between 0 and 2^(W-1) - 1, so every entry and its negation fit in W
signed bits. The table word at address i is ``{s_i, c_i}`` with each value zero-extended to 16 bits (c in bits 15:0,
s in bits 31:16). The hardware uses the low W bits of each half. Software loads the table at boot, and the model
package writes it as a file for the chosen W.

The quadrant fix-up gives the twiddle (C, S) = (cos theta, sin theta) in W-bit two's complement:

=====  =======  =======
q      C        S
=====  =======  =======
0      c_i      s_i
1      -s_i     c_i
2      -c_i     -s_i
3      s_i      -c_i
=====  =======  =======

Rotation
--------

With (I, Q) the sample and (C, S) the twiddle, the rotated sample is

    I' = rnd((I C + Q S) / 2^(W-1))

    Q' = rnd((Q C - I S) / 2^(W-1))

where rnd(x / 2^m) adds 2^(m-1) to the exact integer x and shifts it right arithmetically by m (round half up). I' and
Q' are 17-bit two's complement. No saturation is needed: the largest magnitude over W = 12 to 16 is 46,344, reached at
W = 13 and 14 (for example W = 13, slot 1, d = 126, I = Q = -32768 gives I' = -46,344).

Walsh-Hadamard transform
------------------------

Transmit j (0 to 3) of a cell is

    y_j = sum over k of (-1)^popcount(j & k) x_k

over the four rotated slots x_0 to x_3, separately for I and Q. The sums are 19-bit two's complement and never
overflow. The sign of slot k in transmit j is the add-subtract control of that transmit's accumulators:

=========  ======  ======  ======  ======
transmit   slot 0  slot 1  slot 2  slot 3
=========  ======  ======  ======  ======
0          \+      \+      \+      \+
1          \+      \-      \+      \-
2          \+      \+      \-      \-
3          \+      \-      \-      \+
=========  ======  ======  ======  ======

Each transmit has its own decode of (transmit, slot) into this sign. Slot 0 goes through the same add-subtract as the
other slots, with the accumulator feedback forced to zero, so that a later code-row select can give slot 0 a negative
sign.

Output rounding and saturation
------------------------------

Each partition has a control register with the bit ``ROUND`` and a two-bit receive-channel mask. For each 19-bit sum y:

* ``ROUND`` = 0: the output is y saturated to 18 bits, -131072 to 131071.
* ``ROUND`` = 1: the output is (y + 1) shifted right arithmetically by one bit, which always fits in 18 bits.

A masked channel outputs zero for I and Q. The saturation counter of a partition adds one for every output beat in
which I or Q of an unmasked channel was clipped. It stops at 65535.

Memories and ordering
=====================

Banks
-----

Each partition holds eight single-port 256x64 SRAMs (kit macro ``fakeram_256x64`` behind the wrapper
``bpmd_sram_256x64``). Bank (b, k) is buffer b, slot k. It holds one Doppler bin a word at address n, with channel 2p
in bits 31:0 and channel 2p+1 in bits 63:32. Range bin r is written to buffer r mod 2. Writes fill one bank at a time
and reads visit the four banks of the other buffer in turn, so a bank never sees a read and a write in one cycle. An
assertion in the partition fails if it does.

The kit's fakeram models write by OR and read X while ``ce_in`` is low. The project uses its own models of
``fakeram_256x64`` and ``fakeram7_256x32`` in every simulation: a write overwrites the word, a read returns the old word
on a write, and ``rd_out`` holds its value while ``ce_in`` is low. The read register loads only in read cycles.

Double-buffer timing rule
-------------------------

Let the last write of range bin r reach the SRAMs in cycle t. With continuous input, bin r + 1 takes cycles t+1 to
t+1024, so the first write of bin r+2 reaches bank (r mod 2, 0) in cycle t+1025. The 256 slot-0 reads of bin r from
that bank span 1020 cycles from the first. So the first slot read of bin r must reach the SRAMs no earlier than t+1,
after the last write, and no later than t+4, before bin r+2 arrives. Write and read commands both pass three register
stages from the top's command registers to the SRAMs (mid-spine, pair tap, partition port register). The sequencer
therefore issues cell 0 of bin r two cycles after the input register holds the last beat of bin r, which puts the
first read at t+2: one cycle of margin on the early side and two on the late side.

A bin's reads take exactly 1024 cycles, and a bin's input takes at least 1024 cycles, so the reads of bin r always end
before bin r+1 is complete and the sequencer never queues a bin.

Pipeline and latency
====================

Cycle c is the clock period that starts at rising edge c. A register loaded at edge c holds its value in cycle c, and a
value presented at an input in cycle c is sampled at edge c+1.

Cycle 0 is the cycle in which the sequencer's issue register holds the slot-0 read of a cell. Slot k of the cell is
issued in cycle k.

=====  ==================================================  ===================================================
cycle  read path                                           phase path
=====  ==================================================  ===================================================
0      sequencer issue register                            phase index register, table SRAM read
1      mid-spine stage                                     table SRAM output
2      pair tap stage                                      phase generator output register (quadrant fix-up)
3      partition ``rd_`` port register, SRAM read edge     mid-spine stage
4      SRAM output, bank mux                               pair tap stage
5      read register                                       partition ``ph_`` port register
6      rotator stage 1 (products)
7      rotator stage 2 (sums and rounding)
8-11   accumulators after slots 0 to 3
12-15  ``vc_`` output register, beats 0 to 3
13-16  pair tap stage
14-17  mid-spine stage
15-18  south-band output register, ``ang_`` beats 0 to 3
=====  ==================================================  ===================================================

The phase word of the slot read issued in cycle x leaves the phase generator's output register in cycle x+2 and
reaches the partition's ``ph_`` port register in cycle x+5, together with its sample in the read register. At the
partition's pins the offset is the same: the ``ph_`` word for a read presented at ``rd_`` in cycle c is presented in
cycle c+2. A phase word one slot early or late still gives the right answer at d = 0, so the benches drive single-slot
impulses at d = 1 and d = -1.

The latency is 18 cycles: the last virtual channel of a cell leaves ``ang_`` in cycle 18 after the cell's issue, against
the limit of 23. Every pair has the same stages, so the latency is the same for all eight partitions. At the partition's
pins, beat j of a cell whose slot-0 read is presented at ``rd_`` in cycle c is presented at ``vc_`` in cycle c+10+j.

The issue of a cell is defined from the input. If the last beat of range bin r is presented at ``fft_`` in cycle u,
cell m of that bin is issued in cycle u + 3 + 4m, and its beat j is presented at ``ang_`` in cycle u + 18 + 4m + j. The
bench measures the latency as the largest difference between the cycle of a cell's beat 3 and its issue cycle.

The write path: a beat presented at ``fft_`` in cycle u is in the input register in cycle u+1, in the mid-spine stage in
u+2, in the pair tap stage in u+3 and in the partition's ``wr_`` port register in u+4, and is written at edge u+5. At the
partition's pins a word presented at ``wr_`` in cycle c is written at edge c+2.

Decoder states
==============

The decoder has three states.

=========  =======================================================================================================
state      behaviour
=========  =======================================================================================================
IDLE       After reset. Decoding is disabled and FFT beats are dropped. ``BUSY`` is 0.
CAPTURE    After an accepted enable. Beats are written, complete bins are read out. ``BUSY`` is 1.
DRAIN      After a disable in CAPTURE. Capture has stopped and a partly written bin is discarded. The bins already
           complete are read out in full. ``BUSY`` is 1 until the last output beat has left ``ang_``, then IDLE.
=========  =======================================================================================================

An enable is accepted only in IDLE. The write counters start at the first ``fft_valid`` after the enable has taken
effect, and that beat is range bin 0, slot 0, bin 0, written to buffer 0. The enable takes effect before its ``reg_ack``,
so software enables only while the FFT is stopped and starts the FFT after the acknowledge. A status register counts
the beats written since the enable. A disable is always accepted and takes effect at once, so the output never carries
part of a bin.

While ``BUSY`` is 1, an enable, every phase-table access and every link write are refused, each with its own sticky
error bit, because the phase generator owns the table's single port and a configuration change must not split the
channels of one cell. Link reads are allowed while busy. ``BUSY`` is 0 from the cycle after the last output beat.

Clocks, modes and resets
========================

Clocks and modes
----------------

=========  ===========  ==========================  =========
clock      port         ``func``                    ``shift``
=========  ===========  ==========================  =========
clk        ``clk``      0.9375 ns                   10 ns
reg_clk    ``reg_clk``  4.0 ns, asynchronous        10 ns
=========  ===========  ==========================  =========

The modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1). In shift mode the tester drives both clock
pins, and no scan chain mixes the two clocks. Uncertainty is 28 ps for setup and 8 ps for hold in both modes, with 5%
on-chip variation.

Resets
------

``rst_n`` (clk domain) and ``reg_rst_n`` (reg_clk domain) are active low and asynchronous at the pins. Each enters its
domain through a two-flop synchronizer (``bpmd_sync``). Control flops reset synchronously, because ASAP7's scan flops
have no reset pin. Datapath flops have no reset. Clocks run during reset. Every clock gate's enable includes its domain's
reset, so a synchronous reset reaches every gated control flop.

The clk reset travels up the spine with the same stages as the commands (mid-spine, pair tap) and is registered at each
partition's ``rst_n`` pin like every other port. A partition enters and leaves reset three cycles after the top's
synchronized reset.

The register handshake flops of both domains are cleared by either reset. Each reset is synchronized into the other
domain, so both sides restart at the same toggle parity. While either side is in reset, no request is taken and no
``reg_ack`` is given. A request that is pending when either side resets is carried out after both sides have left
reset, because the requester still holds it. A link frame that the core has started is always finished, because the
link cannot resynchronize in mid-frame. A ``reg_rst_n`` during a link access lets the frame finish and drops its
result.

=============  ==========================================================================================
reset          effect
=============  ==========================================================================================
``rst_n``      Whole clk domain and every partition: decoder to IDLE, registers and partition control to
               their defaults, pipelines emptied (``ang_valid`` low), link master and slaves idle, clk side of the
               handshake cleared. The phase table SRAM keeps its contents. A cell in flight can be cut short.
``reg_rst_n``  reg_clk side of the handshake and the clk side's copy of it. Decoding goes on.
=============  ==========================================================================================

Minimum lengths:

* ``rst_n`` must be low for at least 16 ``clk`` cycles (15 ns). This covers the synchronizer (3 cycles), the spine
  reset pipeline (3 cycles), and at least three ``reg_clk`` edges, so the reg_clk side sees the core reset through its
  own two-flop synchronizer.
* ``reg_rst_n`` must be low for at least 4 ``reg_clk`` cycles (16 ns). This covers its synchronizer and more than three
  ``clk`` edges for the crossing into the clk domain.

Both resets can be asserted in any order and at any time. A shorter pulse has no defined outcome.

Register port crossing
----------------------

A request holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` until a one-cycle ``reg_ack``, which carries
``reg_rdata`` for a read. A new request is taken only from the cycle after ``reg_ack``. The reg_clk side captures the
request and flips a request toggle. The clk side synchronizes the toggle, carries out the access with the captured
address and data, which have been stable for two cycles, and flips an acknowledge toggle with the read data held.
The reg_clk side synchronizes the acknowledge toggle and gives ``reg_ack`` with the held read data. The clk side carries out
an access in one ``clk`` cycle, 2 to 4 cycles after the ``reg_clk`` edge that takes the request, and ``BUSY`` in that cycle
decides a refusal.

Register link
-------------

The partitions are configured over a serial link in the clk domain, a star from the top's link master with
``cfg_sdi`` and ``cfg_sdo`` for each partition. The frame format and the partition's link registers are in the
interface document. ``cfg_sdi`` and ``cfg_sdo`` pass the mid-spine and pair tap stages like every other spine signal.

A link write whose last request bit is presented at the partition's ``cfg_sdi`` in cycle c loads its register at edge
c+2, whatever the register. The pin register holds that bit in cycle c+1, in which the slave decodes the frame, so the
register holds the new value from cycle c+2. For ``CONTROL`` the first beat formed with the new value is the one formed
in cycle c+2, so every beat presented at ``vc_`` from cycle c+3 on carries it. A write to ``SAT_COUNT`` clears it at
edge c+2 and wins over a clipped beat counted at the same edge. The rule for ``CODE_ROW`` is derived in the last
section.

Provision for the code-row select
=================================

After sign-off a per-transmitter code-row select and sign are added at the accumulator and set through a free link
address. The add-subtract control of each transmit's accumulators is its own decode of (transmit, slot), slot 0 passes
the add-subtract with zero feedback, free link addresses decode to nothing, and spare cells sit beside the accumulator
with a lower placement density there.

Transmit 0's control is a constant "add", so synthesis removes the inverting XORs and carry-ins of its four
accumulators (two channels, I and Q). A code-row select for transmit 0 then needs an XOR on each of the 17 operand
bits of these accumulators (bits 17 and 18 repeat bit 16), 68 in all, and a carry-in at bit 0 of each, not only a new
decode. The spare cells are sized for this: at least 96 XOR2, 48 NAND2, 48 NOR2, 32 two-input muxes and 24 flops beside
the accumulator. The change itself is specified in the last section.

Floorplan
=========

Partition
---------

Utilization is the standard-cell area (taps and ties included, fill and decap left out) over the placeable core,
which is the core less the SRAMs and their 2 um halos. It is measured on the routed partition by
``scripts/check_floorplan.tcl``. Sign-off's ``utilisation_pct`` counts the SRAMs too and is a different figure.

The outline is sized from the first routed partition, which had the same width and a 40 um band:

========================================================  =============
quantity                                                  value
========================================================  =============
standard cells after synthesis (first routed run)         2,531 um2
routed standard cells (first routed run)                  2,741.5 um2
placeable core of that outline, 104.058 x 125.28 um       6,018.9 um2
its routed utilization                                    45.5%
placeable core for 53% at the same cell area              5,172.6 um2
core rows to remove, 102.978 um wide at 0.27 um a row     30 rows, 8.1 um
placeable core at the chosen outline                      5,184.8 um2
expected routed utilization                               52.9%
========================================================  =============

The die is 104.058 um wide and 117.18 um tall (12,193.5 um2), with the core 0.54 um inside. The width follows from the
two SRAM rows: four macros of 16.72 um and two 10 um pin channels take 86.9 um, and the rows east of the SRAMs keep
14 um, since a shorter row beside a macro gets no tap cell. The height is two SRAM rows of 42 um, their halos and a
32.1 um band. The first run at this outline measured 54.1% (2,805.4 um2 of routed cells, 21,182 cells after
synthesis; ``runs/partition-route.rst``), within the 2 points that the floorplan check allows. This outline is the
one frozen with the RTL.

The SRAMs stand in two rows of four. Buffer 0 is the north row and buffer 1 the south row, slot 0 at the west end. In
each row slot 0 (mirrored, pins east) faces slot 1 (pins west) across a 10 um pin channel, slots 1 and 2 stand back to
back, and slot 2 (mirrored) faces slot 3 across the second channel. The pin channels carry the SRAM wiring and hold
buffers, under soft placement blockages. The band between the rows is 32.1 um deep and holds the bank mux and the
rotator, with the accumulator at its east end beside the port strip. The spare cells for the code-row select sit beside
the accumulator, in a region placed at 65% density.

Every signal pin is on the east edge, the spine side, alternating M4 and M6, in the order of
``flow/bpmd_part/pin_order.txt`` from south to north. ``clk`` is at the middle of the edge. ``vc_data`` faces the band
where the accumulator sits, and ``wr_data`` takes the north end.

The SRAM read path at the slow corner has the SRAM's 218 ps clock-to-output with its 10% derate (240 ps), about 20 ps
of wire to the band, two gates of one-hot AND-OR mux and the read register's setup, against a 937.5 ps period less
28 ps of uncertainty. The SRAM clock branch leads the registers (see below), which adds its lead to this path and takes
it from the SRAM input paths. At placement the read path has 393 ps of slack with an ideal clock.

Top
---

The top is two columns of four partitions on either side of a spine, above a 50 um band along the south edge. The west
column is unmirrored with its pins east, and the east column is mirrored (MY) with its pins west, so every partition
faces the spine. Pair q (partitions 2q and 2q+1) is the q-th row from the south. The partitions of a column are 6 um
apart. The band holds the input registers under the FFT pins (west half), the output registers under the angle-engine
pins (east half), and the sequencer, phase generator, table SRAM and register port near the middle. The scripts
``flow/bpmd_top/floorplan.tcl`` and ``flow/bpmd_top/macros.tcl`` derive the die from the partition's outline.

Every spine signal passes two register stages between the band and a partition, a mid-spine stage and a pair tap
stage, and the same two on the way back. Each pair's stages toward the partitions are one module, kept whole in
synthesis, so that no register is shared between pairs. The placer puts the stages along the spine between the band
and their pair. The farthest pair's partitions sit about 450 um up the spine, so each of its three hops is 150 to
200 um long. At placement the slowest hops, those of pair 3, kept 291 to 526 ps of slack at SS with an ideal clock.

The die follows from the partition outline: two partitions of 104.06 um, two 1 um halos, 2 um edges and the 44 um
spine give 258 um, and four partitions of 117.18 um, three 6 um channels, the 50 um band and 2 um of edge give 539 um.

Clock structure
===============

In the partition, ``clk`` enters at the middle of the east edge. The eight SRAM clock pins hang on an earlier branch
than the registers, at least 70 ps ahead at the fast corner (about 115 ps at the slow corner, since buffer delays
shrink by about 40% from slow to fast). The lead gives the read path setup margin and covers the SRAM inputs' 50 ps
hold requirement, which their typical-only view keeps at every corner, without a hold buffer on every SRAM input.
The SRAM input paths keep about 700 ps at the slow corner after the lead.

In the top, ``clk`` enters at the middle of the south edge and the four pairs of partitions stand up the spine, so
every branch hangs from a vertical run of some 480 um. The top's registers must arrive with the partitions' own
registers, which sit some 320 ps (the view's clock tree path at SS) behind the partitions' ``clk`` pins. Two
distributions are kept, chosen by ``TOP_CLOCK_TREE``, whose default ``flow/bpmd_top/level.mk`` sets:

* ``trunk`` (``trunk_prepare.tcl``, ``trunk_finish.tcl``). A root buffer beside the clock pin drives two trunks up
  the middle of the spine. The partition trunk has one BUFx12f at the height of each pair's clock pins (hops of 106
  to 123 um); each drives the next hop and a branch buffer that feeds a leaf buffer beside each of the pair's two
  pins. It carries no delay that it does not need, so that the partition pins see the clock as early as the wire
  allows. The register trunk has one BUFx12f at the centre of each pair's top registers, driving that pair's tap, and
  the band buffer hangs at its foot. Every top register needs the partitions' internal latency less its own tree, and
  the part of that delay that all top registers share is put once at the foot of the register trunk, ahead of the
  point where the groups part, so that top-to-top paths see it as common path. Every clock net between two buffers
  is routed on M6 and M7 (the router applies its clock layer range to clock nets that reach no register), so that
  the vertical hops run on M7, at the default width: a rule of twice the width and spacing left RECTONLY markers that
  the detailed router could not clear, and with M5 allowed the global router put the hops on M5, where the placement
  estimate that repair reads and the global routes disagreed (``runs/clock-tree-trunk.rst``). BUFx12f is the kit's fastest buffer below
  50 fF (29.5 ps at 23 fF and 40 ps at 46 fF at SS, where BUFx16f and BUFx24 take 30 to 39 ps and 39 to 51 ps), and a
  hop of one pair pitch costs some 45 ps at SS on the global router's estimate, where release 1.1's 43 um M5 hops cost
  30 ps each. The
  tree builder then builds the trees below the taps, the band and every clock gate. Balancing reads global-route
  estimates, which time each wire on its own layer, and pads with BUFx2 cells, counting with the slowest pad measured
  so far; timing repair then runs on placement estimates with clock wires taken as M7, setup to a margin of 25 ps.
  Clock gates stay one to an enable where the placer put them: copies of the wide gates beside each group of their
  registers brought the worst gate's clock pin 58 ps closer to the register that launches its enable, but cost
  0.51 mW of clock power at the tree stage for no setup slack that the margin does not give without them
  (``runs/clock-tree-trunk.rst``).
* ``release-1.1`` (``cts_prepare.tcl``, ``cts_finish.tcl``): one trunk of repeaters at most 45 um apart on M5, a tap
  for each pair beside the repeater nearest it, and the partitions' branches from the repeater nearest their pins.
  Its insertion at SS was 776 ps (``runs/clock-tree-trunk.rst`` reads where it went).

In both, each tap drives the spine registers along its pair's stretch of the spine: those nearer its pair's centre
line than any other's, above the band. Grouping by place keeps each tap's tree short, since a pair's mid-spine stages
stand anywhere between the band and the pair. The band's registers hang on their own buffer, and the table SRAM's
clock pin on the leaf net of the nearest ungated band register. A leaf whose registers and driver lie more than 30 um
apart is split into groups of at most 20 x 20 um, since the tree builder sizes leaves by capacitance alone and a
68 um leaf broke the 60 ps clock-pin slew limit at TT. The leaf buffer moves to its first group and each other group
gets a copy of it from the same input net, so that no register gets a stage more than its neighbours. Branches are
then padded with buffers until every register arrives together at SS, the partitions' registers counted with the
internal latency that their view gives.

Every path between two of these groups diverges near the root, so the 5% derate on either side of the insertion delay
asks hold margin from the shortest hops and from the FFT inputs, whose minimum input delay is 0. Hold repair therefore
uses the kit's hold cells (HB1xp67 to HB4xp67), which the platform otherwise bars with every xp cell. After detailed
routing, up to three rounds repair slew, setup and hold on the extracted wires and route the changed nets again, each
round after the first only if the one before left a miss. The constraints are read over the first extraction, so that
the port budgets count from the register that sign-off picks. A partition's Liberty view holds only the late
clock-to-output, so every register that captures a partition output is repaired with extra hold uncertainty equal to
the view's excess over the partition's early clock-to-output, which the partition's fast view session writes.

The top's port delays count from the mean clock arrival at its port registers, as the SoC's clock is balanced to
them. The insertion delay from the ``clk`` pin to the band's port registers is given to integration with each release
of the views, so that the SoC can match it.

Clock gates are ASAP7 ICG cells behind ``bpmd_clock_gate``. Their test enable is ``scan_en``, so every gated register
shifts in shift mode.

Power
=====

There is one supply pair, VDD and VSS. The partition grid has M1 and M2 rails, M5 and M6 straps and an M4-to-M5 grid
over the SRAMs, whose supply bars are on M4. Its supply pins are the M6 straps. The top has M7 straps across the
partitions' M6 pins, 1.6 um M8 straps with VDD and VSS alternating every 2.7 um as on M7, and 1.6 um M9 straps fed at
the SoC's micro-bumps: 16 um pads on a 40 um pitch for each rail, VDD and VSS columns interleaved every 20 um, three
M9 straps under each column. A pad joins its straps along its whole width, so each pad is given to sign-off as ten
source points on each strap under it, 1.6 um apart (``flow/bpmd_top/bump_sources.tcl`` writes them from the
floorplan). The partitions' leaf clock buffers, some 160 uW each, stand under an M5 strap pair.

With one source point for each strap under a pad and M8 at a 10 um pitch, the first routed top dropped 3.0% on VDD and
3.8% on VSS. Spreading the points over the pad took off most of the M9 share, and the denser M8 most of the sideways
run on M7 to a strap of the right rail; on the first layout, rebuilt with this grid, the estimate was 2.4% and 2.2%.

The static drop limit of 3% is shared out as 0.5% in the partition and 2.5% in the top, since the two drops add. At
about 50 mW a partition (4.5 W/mm2 over its area) and 3.5 mW for each SRAM, the partition's own grid drops about 0.2%
and the top's about 2.3%, scaled from a measured ASAP7 case of 1.3% at 1.6 W/mm2 with 50 um bumps.

Signals use M2 to M6 in the partition and M2 to M7 in the top. M8 and M9 carry power alone. Flops and clock buffers
are LVT, and SLVT stays under 35% of the cells at each level.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Ports
     - Input max
     - Output max
     - Reason
   * - partition ``wr_``, ``rd_``, ``ph_``, ``cfg_``, ``rst_n``, ``vc_``
     - 562.5 ps
     - 562.5 ps
     - The top's tap register, up to 60 um of spine wire and the skew between the levels need about 240 ps at SS.
       The pin register inside needs about 110 ps.
   * - top ``fft_``
     - 420 ps
     -
     - specification
   * - top ``ang_``
     -
     - 470 ps
     - specification
   * - top ``reg_``
     - 1.6 ns
     - 1.6 ns
     - specification

Partition inputs have a minimum delay of 15 ps and outputs -15 ps, which covers the tap register's clock-to-output at
the fast corner less its derate and 15 ps of skew. In shift mode every budget is 60% of the 10 ns period. All budgets
count from the mean clock arrival at the port registers.

RTL freeze
==========

The RTL under ``rtl/`` was frozen at commit c573b1c. Its one change since, in 1b4d906, passes ``TWIDDLE_BITS`` to the
partitions. After freeze an RTL change needs a reason from a report, a review or a failing test, and its run record
names that reason.

The partition outline frozen with the RTL is 104.058 x 117.18 um (12,193.5 um2), with the core 0.54 um inside it
(102.978 x 116.1 um, 11,955.7 um2), as derived in the floorplan section. The top's outline follows from it: 258.228 x
539 um.

Code-row select (ECO)
=====================

After sign-off every partition gets a code-row select and a sign for each of its four transmit outputs, so that
software can map out a failed transmitter. Both are set in the partition's link register ``CODE_ROW``, which the
interface document describes. The change is an ECO on the signed-off partition. Its outline, pins and SRAMs stay where
they are, the RTL and flow above stay frozen, and the RTL change is a patch under ``eco/``.

Function
--------

With ``ROWj`` (2 bits) and ``SIGNj`` (1 bit) the fields of transmit j, beat j of a cell carries

    y_j = (-1)^SIGNj sum over k of (-1)^popcount(ROWj & k) x_k

for I and Q separately, in place of the Walsh-Hadamard sum above. The reset values ``ROWj`` = j and ``SIGNj`` = 0 give
that sum exactly, so a partition whose ``CODE_ROW`` is never written gives the frozen design's output bit for bit. The
reference model (``Partition.code_row``) gives the expected output for every setting.

* Every transmit, transmit 0 included, can take any row and either sign, and two transmits can take the same row.
* Slot 0 has the sign ``SIGNj`` in every row, since ``ROWj & 0`` is 0.
* The sign applies to the 19-bit sum, ahead of rounding and saturation, so a negated sum is rounded as it stands. With
  ``ROUND`` = 1 a sum of 5 gives 3 and a sum of -5 gives -2.
* Slot 0 has phase 0, so its magnitude is at most 32,768, and each other slot is at most 46,344. No sum exceeds
  32,768 + 3 x 46,344 = 171,800 in magnitude for any row or sign, so 19 bits still hold it.
* ``MASK``, ``ROUND`` and the saturation counter act on the beats as decoded. A clipped row is counted once for every
  beat that carries it.
* Every cell still has four beats, beat 0 first, and the latency stays 18 cycles.

To map out failed transmitter f, you set ``ROWf`` to the row of a healthy transmitter next to it in the array and
leave ``SIGNf`` at 0, so beat f repeats that transmitter's virtual channels. Repeating a neighbour is preferred over
zeros because the angle engine keeps 64 channels of real returns in its fixed order, while the failed transmitter's own
row carries only noise and a row select with a sign has no setting that gives zero.

Link writes are refused while ``BUSY`` is 1, so ``CODE_ROW`` changes only while no cell is in flight. A new setting
applies from the first cell after the next enable and never to part of a cell. The interface document gives the cycle
from which a write applies at the partition's pins.

The signed-off netlist
----------------------

The ECO starts from the signed-off partition of the clean build of 643c414, which has the partition RTL of c573b1c.
Four features of the mapped netlist decide the edit. They were traced in the netlist of c573b1c, and the figures below
are of that netlist. The ECO script (``eco/flow/derive.py``) traces them again on its start database. It finds every
net that it needs by its function in a random simulation of that netlist, because synthesis folded the controls that
the RTL names into other cells.

* The add-subtract control of the RTL is not a net. The accumulators of transmits 1 to 3 take the slot on 597, 606 and
  687 pins, from 14 different decodes of ``rotated_slot`` (the slot bits, slot 0, each single slot, their complements
  and their XOR). 177 of the 239 decode nets feed more than one transmit, and 91 cells that depend on the slot are
  shared by two or three transmits.
* The frozen design never subtracts slot 0, and synthesis used that as a don't-care. No setting of the 14 decodes makes
  an accumulator compute 0 - x, as a simulation of the mapped accumulator over all 16,384 settings shows. Transmit 0
  cannot subtract at all.
* Transmit 0 has no separate carry-generate net a0 b0 of bit 0 in three of its four accumulators (a0 is the feedback
  bit, b0 the operand bit). The term is folded into three cells of each accumulator, in four different forms.
* In the output path each of the 76 bits of the beat value (two channels, I and Q, 19 bits) is a net, but the rounding
  and saturation logic also takes 24 terms straight from the sum and hold registers, ahead of the beat mux.

Place in the pipeline
---------------------

The accumulators therefore select the row with slot 0 always added, and the sign is applied to the beat value ahead of
rounding and saturation:

    z_j = sum over k of (-1)^popcount(ROWj & k) x_k,    y_j = (-1)^SIGNj z_j

This is the function above.

=====  ==================================================================================================
cycle  code-row select
=====  ==================================================================================================
6      decode of the rows of the registered ``CODE_ROW`` with the slot of the sample in rotator stage 1
7      seven control registers, loaded beside ``rotated_slot``, and the accumulators add or subtract under them
11-14  a beat-sign register holds ``SIGNj`` while beat j is formed, and the beat value is negated when it is 1
=====  ==================================================================================================

The decode of the rows moves one stage earlier and is registered, so the controls reach the accumulators from
registers, as ``rotated_slot`` did. The path from ``rotated_slot`` through the decode and the operand XORs into the sums
had 95 ps of slack at SS in the partition's sign-off of c573b1c, the least of any path into the accumulators.

The edited netlist must equal the patched RTL from every register state, not only from the states that the pipeline
reaches, because sign-off's equivalence check compares every register's next state. The control registers and
``rotated_slot`` are separate flops, so the edit never relies on them agreeing about slot 0.

Transmit 0's control c is registered as parity(``ROW0`` & k), which is 0 in slot 0. One NOR2 of the register's
complement and the slot-0 decode of ``rotated_slot`` still gates it off in slot 0, as the patched RTL does. Its four
accumulators get an XOR2 with c on operand bits 1 to 16 (bits 17 and 18 repeat bit 16), 64 in all. 52 of these bits
are also used inverted, from inverters shared with other transmits, and each inverted bit gets a second XOR2 with c.
Eight operand cells that transmit 0 shares with the other transmits (four AND2, three NAND2 and an INV) are copied onto
the new operands. Bit 0 stays on the raw operand, because negation never changes bit 0, and the bit-0 sum cells are left
as they are. The carry out of bit 0 becomes

    c1 = a0 b0 + y,    y = c and not b0

because a subtract adds a0, not b0 and the carry-in 1, whose carry out is a0 or not b0. The term y is made off the loop
by a NOR2 of b0 and the inverted control, and c1 by one AO22 with both B inputs on y. Both pins of every a0 b0 term move
to c1, and both pins of every (not a0 or not b0) term move to its inverse (an INV).

=============  ============================================  ===================================
accumulator    bit-1 sum                                     carries into bit 2 and up
=============  ============================================  ===================================
channel 0, I   AO21 (a0 b0 + not a1), OR3 (its complement)   OA211
channel 0, Q   AO21, OR3                                     OA211
channel 1, I   AND2                                          AO22, OA211
channel 1, Q   AO21, OR3                                     AO22
=============  ============================================  ===================================

The AO22 adds one gate between a0 and the carry chain of transmit 0. No frozen cell can be replaced one for one, because
a0 b0 is folded into other terms, and this is the only gate that the ECO adds to a loop.

Transmits 1 to 3 keep their cells and take controls of their own. For transmit j, c_j = parity(``ROWj`` & k) and
d_j = (not c_j) and (k not 0) are registered. The accumulators of transmit j then see a slot of their own, which is 0 in
slot 0 and otherwise 1 or 2 for transmit 1 (subtract or add), 2 or 1 for transmit 2 and 1 or 3 for transmit 3. Each of
the 14 decodes of ``rotated_slot`` that these accumulators use is made again from the transmit's own two registers, with
at most one INV, NOR2, NAND2 or XOR2, and every decode pin moves to it. The decodes of slot 0 and its complement move
as well, so that an accumulator never mixes ``rotated_slot`` with its own slot. About 1,600 pins move, most of them from
decode nets that feed several transmits. The cells that the transmits share are copied, so that each transmit has its
own.

The beat sign s is registered from the next state of the beat select and ``SIGN0`` to ``SIGN3`` (four INV, two AO22, a
NOR2 and an INV in front of the flop). Each of the four 19-bit beat values (two channels, I and Q) is negated by

    y'_i = y_i xor t_i,    t_i = s and (y_0 or y_1 or ... or y_(i-1))

on bits 1 to 18. The OR terms come from a prefix in groups of three bits. The first level is an OR3 on each group, the
second ORs the first two to five groups (OR2 to OR5), and where needed a last OR2 or OR3 adds the lower bits of the
bit's own group. With the AND2 with s and the XOR2, at most five gates stand between the beat mux and the rounding. A
bit that the rounding also reads inverted gets a second XOR2, or an XNOR2. The rounding and saturation logic takes every
bit of the beat value from the negated bits, including the 24 terms that it reads from the sum and hold registers. Its
cells on the way are rewired in place where only the rounding uses them, and copied where they also feed other logic.

A ripple form, t_i = s y_(i-1) + t_(i-1), would need 19 gates. By the SS library tables, without wires, the ripple takes
about 490 ps in SLVT. The worst setup slack at SS into the data pins of the output registers was 216 ps
(``vc_data[17]``, from the beat select) in the partition's sign-off of 227d2c8, whose partition inputs are those of
c573b1c, so only a prefix fits. The first-level OR3 cells are RVT, and the rest of the negation is SLVT. In the ECO run
on the partition of 643c414 (``runs/eco-part.rst``) the routed round's worst setup path at SS, 2.5 ps before its
threshold swap, ran from the beat select through the beat mux, the negation and the rounding into ``vc_data[70]``.

Fanout
------

Each control has one register, seven in all, and each register reaches its loads through a buffer tree of new cells,
which the ECO round's repair builds to sign-off's slew, capacitance and fanout limits. Each of transmits 1 to 3 has 460
to 585 loads on four nets. Copies of a register would still need a tree, so none are made. The beat-sign register
reaches the 72 AND2 cells of the negation through a tree in the same way. With the 12 ``CODE_ROW`` flops and the
beat-sign register, 20 of the 24 spare flops are used. In the ECO run on the partition of 643c414 repair added 232
buffers, 191 of them on 41 nets for slew, capacitance and fanout, 25 for setup and 16 for hold.

Registers
---------

The 12 ``CODE_ROW`` flops load on a write or in reset and hold otherwise. Each bit has an AO22 as its hold mux and a
NOR2 or NAND2 that forces its reset value. A read of link address 0x02 puts each bit into the link answer through a NOR2
of the read strobe and the bit, and an AO22 wired as an OR in front of the answer register. The read strobe is held off
in reset. A write loads the flops at edge c+2, as every link write does. The control registers are decoded in cycle r+4
for a slot read presented at ``rd_`` in cycle r, so a write applies its rows to every slot read presented from cycle c-2
on. The beat-sign register takes ``SIGNj`` in the cycle before beat j is formed, so a write applies its signs to every
beat presented at ``vc_`` from cycle c+4 on.

The control registers load in every cycle, without reset, and matter only while ``rotated_valid`` is 1. The beat-sign
register follows the beat select, which is reset. None has a clock gate, because the spare flops hang on the ungated
clock tree and a new gate would change the tree. Every new flop joins one of the four scan chains behind the nearest
chain flop. It takes that flop's output as its scan input and that flop's scan enable, and the next flop of the chain
takes its output. The scan shift simulation through every chain is run on the ECO netlist, and a flop whose scan enable
stays low fails it, because that flop captures during shift. A flop left off every chain leaves the frozen chains
intact, so the ECO's scan check also requires the chain lengths to add up to the number of scan flops in the ECO
netlist, the frozen ones and the 20 new. Because the control registers have no reset, the four-state reset run is also
repeated on the ECO netlist. The frozen benches check that link address 0x02 reads as zero, so the ECO's bench patch
replaces that check.

Spare cells
-----------

The ECO uses the spare cells that ``flow/bpmd_part/spares.tcl`` placed after global placement. These are 264 cells and
33 tie-low cells on a grid over a 16 x 20 um region from (83.5, 48.6) to (99.5, 68.6) um, placed at 65% density. The
region holds the accumulator's centre, (96.1, 57.5) um in the layout of c573b1c. The kinds are interleaved, every eight
share a tie-low cell, the gates are held and the flops are on the clock tree.

The ECO script takes the nearest free spare of the kind that a gate needs, and makes a new cell when none is left. The
negation's gates are new SLVT cells, apart from its first-level OR3, which are new RVT cells. The ECO run on the
partition of 643c414 used 258 of the 264 spares (``runs/eco-part.rst``).

=======  ====  =====  ====  ====  ===  ======  =====
spares   XOR2  NAND2  NOR2  AO22  INV  SDFHx1  total
=======  ====  =====  ====  ====  ===  ======  =====
placed   96    48     48    32    16   24      264
used     96    48     48    30    16   20      258
=======  ====  =====  ====  ====  ===  ======  =====

The XOR2 spares went to the four row parities and to transmit 0's operands, which also took 24 new XOR2. The AO22 spares
went to the ``CODE_ROW`` hold muxes and read-back, transmit 0's carries and the beat sign. The flops are the 12
``CODE_ROW`` bits, the seven control registers and the beat sign. The change added 398 new cells, 255 of them SLVT: 124
AND2, 121 XOR2, 48 OR3, 32 OR2, 20 NAND2, 17 INV, 12 OA22, 8 XNOR2, 6 NOR2, 4 OR4, 4 OR5 and 2 AND3. 111 of them are
copies of cells that the transmits shared. Repair added the 232 buffers given under Fanout. Each new cell is first put
near the cells that it connects to and then legalized on free sites, with the unchanged cells locked.

ECO round
---------

The round (``eco/flow/eco_route.tcl``) runs on the start database in these steps:

1. Remove the fill, so that new cells can use its sites.
2. Apply the ECO script's edits and legalize the new cells, with every unchanged start cell locked.
3. Repair slew, capacitance, fanout, setup and hold on the changed nets alone. Every other net and every cell without
   a pin on a changed net is held. Pin swaps, gate cloning and buffer removal are off, since each would rewire a held
   net.
4. Route again in detail every net whose pins changed, insert the fill again and extract the parasitics.
5. Swap the cells of each path under 10 ps setup slack at SS to their faster threshold twin, one path at a time.

Repair aims setup 50 ps past the flow's margin, because placement estimates read the changed paths up to 50 ps better
than extraction after routing. A threshold twin has the same footprint and pins, so the swap moves no cell and changes
no wire. The swap keeps 10 ps, because sign-off's extraction reads setup a few ps apart from the flow's. A pass that
takes hold at FF under 2 ps or the SLVT share past 33% is undone.

In the ECO run on the partition of 643c414 the routed round came out at 2.5 ps setup at SS, and the swap of 9 cells
brought it to 19.0 ps. Sign-off then read the figures below (``runs/eco-part.rst``).

=========================  ===============  ===============
figure                     start (643c414)  ECO
=========================  ===============  ===============
setup WNS at SS            18.97 ps         18.98 ps
hold WNS at FF             7.93 ps          6.21 ps
SLVT share                 28.0%            28.8%
cell area                  2,683.4 um2      2,763.0 um2
=========================  ===============  ===============

Cell movement
-------------

At most 3% of the partition's standard cells may move. The ECO counts the standard cells of the start database that it
moves or removes, fill, decap and tap cells left out, against all standard cells of the start database with the same
cells left out. The start database is the signed-off partition of the clean build of 643c414. The signed-off layout of
c573b1c has 22,279 such cells, which is sign-off's ``placed_cells`` and is made of 21,982 logic cells, 264 spares and 33
tie cells, besides 24,456 fill and decap cells and 2,378 taps, so at most 668 may move there. The ECO run restates these
counts from its own start database. A removed cell counts as a moved one, as in sign-off's ``[frozen]`` placement item,
so the count is ``cells_moved`` plus ``cells_removed`` with any fill, decap or tap cells among them taken out. The ECO
round removes the fill and inserts it again, and leaves the taps in place. Spares used where they stand, new cells and
cells resized in place are not counted. The unchanged cells are held during detailed placement. A cell that the ECO's
repair sizes up is not held, and the legalizer moves it if the larger cell no longer fits, so it counts as moved. The
ECO script removes the cells that the change leaves without loads and lists them by group. At most these are the 237
cells of the ``rotated_slot`` decode trees and the cones of the 24 output terms, about 330 in all.

Sign-off finds the start's count in its own figures, as ``placed_cells`` less ``cells_added`` plus ``cells_removed``,
so the ECO's goal

    eco_cells_moved_pct = 100 (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)

holds the 3% whatever the start database is. The partition of 643c414 has 21,560 such cells, so at most 646 may move
there.

The ECO run on the partition of 643c414 moved 18 cells and removed 38, so 56 cells or 0.26% count against the 646
allowed (``runs/eco-part.rst``). The removed cells are all ``rotated_slot`` decodes and cells that transmits 1 to 3
shared. The cells of the output terms were rewired in place or copied, so none of them was removed. 81 start cells
changed master, and the 18 that moved are among them.
