=============
Design review
=============

The plan was checked against the requirements alone, twice: once before design work and once after the first
floorplans. Each row gives the failing case that was shown, its severity, the fix that went into the plan or the
reason for none, the test or run that covers it, and whether that test or run passes now. A row stays open until its
test or run exists and passes. The runs named are recorded in ``runs/``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 3 26 6 26 22 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Now
   * - 1
     - With the port registers in cycle 3, the read register in cycle 5 and one phase stage between, slot k is rotated
       by slot k+1's twiddle. Every cell at d = 0 still passes.
     - high
     - The phase generator launches the word in cycle x+2 for the read issued in x, so it meets its sample at the
       rotator input.
     - Top and partition bench runs with single-slot impulses at d = 1 and d = -1 in every slot, checked against the
       model.
     - Passes: top bench ``+test=workload`` and partition bench, in the top sign-off of 227d2c8 and CI.
   * - 2
     - At W below 16 the entry next to 1.0 rounds to 2^(W-1) and reads as -1.0, so slot 1 at d = 1 flips sign.
     - high
     - Every entry is saturated to 2^(W-1) - 1. The model builds the table at the chosen W.
     - Model test of the table at W = 12 to 16, and bench checks of p = 1 and p = 255.
     - Passes: ``make model-test`` and top bench ``+test=table``, CI.
   * - 3
     - An enable in mid-stream labels a later beat as bin 0 for good. A quick disable and re-enable overwrites a bank
       that is still read. A stop in mid-read sends part of a bin.
     - high
     - Enable only in IDLE. A disable stops capture, drops a partial bin and drains the complete ones. ``BUSY``, with
       refusals and sticky error bits.
     - Top bench: disable in mid-read, enable, table and link writes while busy. Enabling with the FFT running is a
       software rule.
     - Passes: top bench ``+test=busy`` and ``+test=gaps``, top sign-off of 227d2c8.
   * - 4
     - A core reset with both toggles at 1 forges a ``reg_ack`` with stale data. A register reset during a link read
       lets the next request take the old acknowledge.
     - high
     - Either reset clears both sides' handshake flops, synchronized across. No request or acknowledge while either
       side is in reset. A started link frame finishes.
     - Top bench: each reset alone in each cycle of a transfer at both toggle parities, both resets together at
       minimum length from a random start, an access right after each reset.
     - Passes: top bench ``+test=reset_core``, ``+test=reset_reg``, ``+test=handshake`` and ``+test=together``, top sign-off of 227d2c8.
   * - 5
     - Registers behind a closed clock gate keep their value through a synchronous reset, so valids come out X or set.
     - high
     - Every clock gate's enable includes its domain's reset.
     - Four-state Icarus reset run, gate simulation from all ones, core reset in mid-traffic that restores the
       defaults.
     - Passes: ``make check-reset`` on RTL and routed netlists of both levels, and gate simulation (22 of 22 runs), 227d2c8.
   * - 6
     - Link writes while decoding change the rounding of partitions about 90 cells apart, a 6 dB step inside one
       cell's channels.
     - medium
     - Link writes are refused while busy.
     - Top bench: link write while busy.
     - Passes: top bench ``+test=busy``, top sign-off of 227d2c8.
   * - 7
     - An unregistered partition ``rst_n`` puts every reset flop under the port-skew limit.
     - medium
     - ``rst_n`` is registered at the pin, and only control flops reset.
     - Partition ``signoff run`` clocks check, and flat timing of the reset path.
     - Passes: partition sign-off ``clocks`` (2272fec) and flat timing setup at SS, 227d2c8.
   * - 8
     - The kit's fakeram models OR a write into the old word and read X while ``ce_in`` is low.
     - high
     - Own models with plain overwrite under ``[[macro]] model``, used in every own simulation. The read register
       loads only in read cycles.
     - Top workload of at least eight range bins, so every bank is rewritten, in the bench and the four-state run.
     - Passes: top bench ``+test=workload`` (eight range bins) and ``make check-reset``, 227d2c8.
   * - 9
     - A square partition leaves a 22 um logic band at 85 to 115% density, so logic spills into the SRAM pin channels.
     - high
     - Outline 104 by 117 um with a 32 um band (first 125 um and a 40 um band, which routed at 45.5%), soft
       blockages in the pin channels, spares beside the accumulator.
     - Partition placement with its density and congestion maps in ``runs/``, and the own utilization script.
     - Passes: placement maps in ``runs/placement-partition.rst``, partition routed clean (DRC) at 2272fec.
   * - 10
     - 53% counted on the wrong area or at the wrong stage puts the rows at 67% or more once halos and routing growth
       count.
     - medium
     - Standard cells over the core less macros and halos, on the routed partition. Outline from 1.15 times the
       synthesized scan netlist.
     - Own utilization script at placement and on the routed partition, seen to fail once on a bad input.
     - Passes: ``scripts/check_floorplan.tcl``, 54.1% on the routed partition of c573b1c (53% within 2 points).
   * - 11
     - With one feed point a bump at 4.5 W/mm2 the top's drop is about 4.8% against a 2.0% share.
     - medium
     - Split 0.5% partition and 2.5% top. Bumps as points under each pad. M8 and M9 straps sized for the share.
     - ``signoff run`` ir at both levels, and the own script that adds the two levels' drops.
     - Passes: sign-off ``ir`` at both levels and ``scripts/ir_sum`` (2.429% summed), 227d2c8.
   * - 12
     - A 50 ps SRAM clock lead at SS is about 30 ps at FF, so every SRAM input needs a hold buffer.
     - medium
     - Lead of at least 70 ps at FF (about 115 ps at SS). SRAM inputs keep about 700 ps at SS.
     - Partition hold at FF after the tree, with the hold-buffer count in ``runs/``.
     - Passes: SRAM clock lead 73.5 ps at FF, ``runs/partition-route.rst``.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 3 26 6 26 22 17

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - Now
   * - 13
     - With balanced taps, the clock insertion at the south-band output registers (370 to 500 ps estimated) eats the
       440 ps left after the 470 ps output delay, and FFT inputs with a minimum delay of 0 need the same delay as hold
       padding.
     - medium
     - The top's port delays count from the mean clock arrival at its port registers, so the insertion delay is
       matched by the SoC's clock and is given to it as an integration figure. Each spine hop is timed for setup and
       hold with the built tree.
     - Top ``signoff run`` timing with the built tree (port budgets and port skew), and the flat timing script at SS
       and FF across both levels.
     - Passes: top sign-off ``slack`` and ``clocks`` (port skew 24.6 ps) of 3c69a17 and of release 1.1.1 (1b4d906), and
       flat timing in both modes, setup and hold at SS and hold at FF, with the frozen and the ECO partition, in release
       1.1.1's run (``runs/release-1.1.1.rst``); before it the flat script timed hold at FF only
       (``runs/closure.rst``).
   * - 14
     - Transmit 0's sign is always "add", so synthesis removes the XORs and carry-ins of its four accumulators, and a
       later code-row select needs new gates inside the one-cycle loop.
     - medium
     - Slot 0 passes the add-subtract with zero feedback. Spares for 76 XORs and the carry-ins sit beside the
       accumulator.
     - Spare count and position beside the accumulator, checked on the placed partition. The code-row select itself
       is a later ECO.
     - Spares placed beside the accumulator (``flow/bpmd_part/spares.tcl``). The select itself is the ECO below.
   * - 15
     - A core reset after beats 0 and 1 of a cell have left makes the angle engine count the next cell's transmit 0 as
       transmit 2 for good.
     - medium
     - The interface document states that ``rst_n`` can cut a cell short, and that the angle engine clears its beat
       count after every ``rst_n`` and before the next enable.
     - Top bench: core reset in mid-cell with a free-running beat counter cleared after the reset, then the next cell
       starts at transmit 0.
     - Passes: top bench ``+test=reset_core``, top sign-off of 227d2c8.

ECO review
==========

The plan of the code-row select ECO was checked against the requirements and the plan alone before its patch was
written. Its fixes were then written against the mapped netlist of the signed-off partition. The revised plan was
checked a second time in the same way, against the requirements and the plan alone, which gave rows 21 to 24.

.. list-table::
   :header-rows: 1
   :widths: 3 26 6 26 22 17

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - Now
   * - 16
     - Transmit 0's carry-in put two new gates in the one-cycle loop. Its longest loop path ran from the feedback bit
       through an XOR and an AO22 into the carry chain, one level more than the frozen carry. The new sum XOR was
       redundant, since negation never changes bit 0 (SIGN0 = 1 on the cell 5, 3, -2, 7 gives the frozen bit 0).
     - medium
     - Bit 0 stays on the raw operand. The carry out of bit 0 is c1 = a0 x + y, with x = b0 or c and y = c and not b0
       made off the loop, and one AO22 per accumulator. The mapped netlist has no a0 b0 net to replace one for one, so
       this AO22 is the one gate that the ECO adds to a loop.
     - ECO sign-off setup at SS on transmit 0's loop paths, against transmits 1 to 3 and c573b1c. ECO partition bench
       case with that cell and SIGN0 = 1 on odd and even operands, slot 0 included. Equivalence of the ECO netlist
       with the patched RTL.
     - Passes in the ECO sign-off (SIGNOFF PASS bpmd_part_eco: 29 passed, start 643c414, ``runs/eco-part.rst``):
       equivalence with the patched RTL, setup 18.98 ps at SS over every path, and partition bench ``+test=code_row`` on
       RTL and netlists, whose cases put the cell 5, 3, -2, 7 under every row of transmit 0 with both signs.
       ``make report-eco-timing`` on release 1.0's build compares them: worst setup into transmit 0's sums 41.5 ps
       at SS (104.1 ps in the start), transmits 1 to 3 at 32.9, 124.7 and 139.8 ps, all met.
   * - 17
     - The fanout rule for the decode registers was applied to transmit 0 only. Transmits 1 to 3 would have about 76
       loads each on one SDFHx1, and four copies for every transmit need 28 flops against the 24 placed.
     - medium
     - One register per control, seven in all, each reaching its loads through a buffer tree of new cells. With the
       12 ``CODE_ROW`` flops and the beat sign, 20 of the 24 spare flops are used. The decode pins of transmits 1 to
       3, about 1,600, move pin by pin to their own controls, and decode-tree cells left without loads are removed
       and counted as moved.
     - ECO sign-off slew, capacitance and fanout on the control nets, and setup at SS from each control register to
       the sums, against the frozen 95 ps. Scan shift simulation and four-state reset run on the ECO netlist for the
       new flops, which have no reset.
     - Passes in the ECO sign-off from 643c414 (``runs/eco-part.rst``): electrical, and slack with setup 18.98 ps at SS.
       ``make check-eco`` on the same netlist passed the scan shift through four chains, the chain count and the
       four-state reset run. Partition bench ``+test=code_row_reset`` passes in that sign-off, and top bench
       ``+test=code_row_reset`` on the patched RTL at df0d5b9 and as a run of the shipped top's sign-off
       (``bpmd_top_eco``, bench and gate simulation) at feadf88 (``runs/top-eco.rst``). ``make report-eco-timing`` on release 1.0's build: the
       control registers reach the sums with 32.9 ps at SS, against 97.4 ps from ``rotated_slot`` in the start
       (95 ps at c573b1c), through an inverter and four buffers; met, but 64.5 ps less than the frozen path.
   * - 18
     - The carry-in edit was inferred from a step before mapping. In the mapped netlist transmit 0's a0 b0 need not
       be a net, and each form needs a different edit.
     - medium
     - Traced in the netlist of c573b1c. a0 b0 is folded into three cells of each accumulator in four forms, and both
       pins of each term move. The trace also showed that no transmit has a control net and no accumulator can
       subtract slot 0. The rows are therefore selected with slot 0 added, and the sign negates the beat value ahead
       of rounding. The change takes 230 spares and about 480 new cells.
     - Dry run of the netlist edit on the frozen netlist, then equivalence of the ECO netlist with the patched RTL
       before placement, on smtbmc z3 or abc pdr.
     - Passes: the edits applied to the start database of 643c414 alone, before placement, proved equal to the patched
       RTL's synthesis (1,341 of 1,341 registers), and the same check failed with one operand XOR2's control moved to
       the reset net. The final netlist, with 258 spares and 398 new cells, passes equivalence in the ECO sign-off from
       643c414 (``runs/eco-part.rst``). The proof engine is sign-off's own; its ``rtl`` check against the patched RTL
       leaves some multiplier bits to random cycles (``runs/top-eco.rst``, Equivalence). Top bench
       ``+test=code_rows`` and ``+test=map_out`` pass on the patched RTL at df0d5b9, and as runs of the shipped top's
       sign-off at feadf88.
   * - 19
     - The bound of 4 x 46,341 is wrong. W = 13, slot 1, d = 126, I = Q = -32768 gives I' = -46,344, and the frozen
       rotation formula gives 46,343.4, not a figure below 46,342.
     - low
     - The largest rotated magnitude is 46,344 (W = 13 and 14). Slot 0 has phase 0, so no sum exceeds
       32,768 + 3 x 46,344 = 171,800 for any row or sign, inside 19 bits. Both figures are corrected in the plan.
     - Model tests of the largest rotation at every W, and of that sample's cell with the reset setting and with
       SIGN1 = 1.
     - Passes: ``make model-test``, 21 tests at a5556a0.
   * - 20
     - The rule that a ``CODE_ROW`` write applies to reads from cycle c-2 on rests on a load edge that the plan did
       not give. A load at edge c+3 would leave read c-2 with the old setting.
     - low
     - The plan states once that a link write whose last bit is at ``cfg_sdi`` in cycle c loads at edge c+2. The pin
       rules follow from it: ``CONTROL`` from the beat at ``vc_`` in c+3, ``CODE_ROW`` rows from the slot read at
       ``rd_`` in c-2 and its signs from the beat at ``vc_`` in c+4.
     - ECO partition bench: a ``CODE_ROW`` write with its last bit in cycle c, SIGN0 toggled and a row changed, against
       cells with their slot-0 reads at c-10 (wholly old) and c-2 (wholly new), and at c-9 and c-5 for the two
       boundaries.
     - Passes: partition bench ``+test=code_row_timing`` on RTL and netlists in the ECO sign-off from 643c414
       (``runs/eco-part.rst``), with cells whose slot 0 is read 10, 9, 5 and 2 cycles before the write's last bit.
   * - 21
     - The beat value was negated by a ripple of 19 gates (AND2, 17 AO21, XOR2) between the beat mux and the rounding,
       about 600 ps at SS in LVT and 490 ps in SLVT by the library tables, while the worst SS setup slack into the
       output registers' data pins was 216 ps in the sign-off of 227d2c8. The beat-sign register drove its 72 loads
       without a tree, and the cell table counted the ripple.
     - medium
     - Negation by t_i = s and (y_0 or ... or y_(i-1)) from a Sklansky OR prefix, seven gates, about 170 ps at SS in
       SLVT by the library tables. About four buffers on the beat sign. Recounted: 226 spares and about 620 new
       cells.
     - ECO sign-off setup at SS from the sum, hold and beat-sign registers to the output registers, and slew on the
       beat-sign net. Equivalence of the ECO netlist with the patched RTL.
     - Passes in the ECO sign-off from 643c414 (``runs/eco-part.rst``), with the groups-of-three prefix that the plan
       now gives: setup 18.98 ps at SS, electrical and equivalence. The routed round's worst path, 2.5 ps at SS through
       the negation into ``vc_data[70]``, took a threshold swap of 9 cells. Flat timing of the top with the ECO partition
       in all eight places passes in release 1.0's run (``make check-eco-flat-timing``).
   * - 22
     - x = NAND2(b0, not c) is (not b0) or c, not b0 or c. Transmit 0 then carries 1 out of bit 0 for a0 = 1, b0 = 0,
       c = 0 and 0 for a0 = 1, b0 = 1, c = 0, so even the reset setting adds wrongly.
     - low
     - c1 = AO22(a0, b0, y, y) with y = NOR2(b0, not c), correct in all eight cases. The four NAND2 spares are freed.
     - Equivalence of the ECO netlist with the patched RTL. ECO partition bench with ROW0 = 0 and 1, and bit 0 of the
       operand and the sum in all four combinations.
     - Passes: equivalence and partition bench ``+test=code_row`` in the ECO sign-off from 643c414
       (``runs/eco-part.rst``). Its cases add and subtract every pair of operand and sum bit 0 under every row of
       transmit 0, slot 0 included.
   * - 23
     - The moved-cell estimate counted only decode-tree cells, about 140 of 237. The frozen cells that formed the 24
       rebuilt output terms are removed as well, and about 180 decode cells are freed if the trees shrink with their
       loads.
     - low
     - Bound restated as all 237 decode cells plus the cones of the 24 terms, about 330 at worst, against 668 in the
       c573b1c layout. The ECO script lists its removed cells by group, and the ECO run restates the counts from its
       start database, the partition of 643c414.
     - ECO sign-off ``[frozen]`` placement item (``cells_moved`` plus ``cells_removed``).
     - Passes in the ECO sign-off from 643c414 (``runs/eco-part.rst``): goal ``eco_cells_moved_pct`` 0.26%, 56 of 21,560
       cells (18 moved, 38 removed) against at most 646. The goal stands in for the ``[frozen]`` placement item, which
       fails on any moved cell, and ``[frozen]`` keeps the outline, pins, pin order, ports and clock tree.
   * - 24
     - A new flop left off every chain, with its scan input and enable still tied low, leaves the frozen chains
       unchanged, so the scan shift simulation passes while the flop is not scanned.
     - low
     - The ECO's scan check requires the chain lengths to add up to the scan flops of the ECO netlist, the frozen ones
       and the 20 new.
     - Scan shift simulation on the ECO netlist, with its expected lengths taken from that netlist.
     - Passes: ``make check-eco`` on the ECO netlist from 643c414 (``runs/eco-part.rst``). Its four chains of 330, 349,
       331 and 331 flops hold all 1,341 scan flops. With one new flop taken off its chain, the shift simulation still
       passed and the chain count failed.
