=====================================
ECO: code-row select on the partition
=====================================

The code-row select was applied as an ECO to the signed-off partition of the clean build of 643c414 (sign-off PASS,
21,560 placed standard cells, setup 18.97 ps at SS and hold 7.93 ps at FF). The run below used the ECO scripts and
patches committed with this record: ``make eco-final``, then ``make signoff-eco`` and ``make check-eco``, on four
threads. ``lock`` was not applicable in the build's clone, which has no shared lock folder.

Gate change
===========

``eco/flow/derive.py`` read the start netlist and found the nets that the change needs by their function in a random
simulation, since the synthesis had folded the add-subtract controls and transmit 0's carry into other cells (see the
plan's ECO section). It wrote 6,130 netlist edits::

  derive: 21568 cells, 264 spares
  derive: link decodes: not complete u_link/_128_, read complete u_link/_115_, reset net3479
  derive: 258 spares used, 398 new cells, 38 cells removed
  derive: removed: 38 rotated_slot decodes and cells shared by transmits 1 to 3

The spares taken were 96 XOR2, 48 NAND2, 48 NOR2, 30 AO22, 16 INV and 20 SDFHx1 (12 ``CODE_ROW`` bits, seven control
registers, the beat sign). The 398 new cells are 124 AND2, 121 XOR2, 48 OR3, 32 OR2, 20 NAND2, 17 INV, 12 OA22,
8 XNOR2, 6 NOR2, 4 OR4, 4 OR5 and 2 AND3, 255 of them SLVT. Most of them negate the beat value, in SLVT but for the
prefix's first level of 24 OR3. 24 are XOR2 of transmit 0's operand once the spare XOR2 ran out, and 111 are copies of
cells that the transmits shared.

Two differences from the plan's text make the edited netlist equal the patched RTL in every register state, as
sign-off's equivalence check requires, and not only in the states that the pipeline reaches. Transmits 1 to 3 take
every decode of ``rotated_slot``, slot 0 and its complement included, from their own slot flops. Transmit 0's control
is gated off in slot 0 by one NOR2, as the RTL states it.

Before placement the edits were applied to the start database alone and compared with the patched RTL's synthesis::

  PASS  equiv        6 of 6 items passed
  1341 of 1341 registers' next states proved equal to the synthesised netlist

With the control of one of transmit 0's operand XOR2 moved to the reset net, the same check failed::

  FAIL  equiv        5 of 6 items passed, 21 s
  fail registers: 18 of 1341 registers' next states differ from the synthesised netlist: u_accumulator.sum[10], ...

Round
=====

The round (``eco/flow/eco_route.tcl``) took the fill out, applied the edits with every start cell locked, repaired
the 1,243 changed nets with every other net and cell held, routed the 1,475 nets whose pins changed, filled the rows
again and timed the result on extracted wires::

  ECO at the start: setup WNS 19.0 ps (slow), hold WNS 7.9 ps (fast)
  ECO after the change: setup WNS -3038.1 ps (slow), hold WNS -13.5 ps (fast)
  [INFO RSZ-0038] Inserted 191 buffers in 41 nets.
  [INFO RSZ-0040] Inserted 25 buffers.
  [INFO RSZ-0032] Inserted 16 hold buffers.
  ECO after repair: setup WNS 40.0 ps (slow), hold WNS 3.2 ps (fast)
  [INFO DRT-0199]   Number of violations = 5501.
  [INFO DRT-0199]   Number of violations = 0.
  ECO routed, extracted: setup WNS 2.5 ps (slow), hold WNS 8.3 ps (fast)
  ECO swap: pass 0, path at 2.51 ps, 9 cells swapped
  ECO after the threshold swaps: setup WNS 19.0 ps (slow), hold WNS 6.2 ps (fast)
  ECO: 21568 start cells, moved 18, removed 38, resized 81

The slack after changing the netlist is that of the control nets before their buffer trees. The 2.5 ps path ran from
the beat select through the beat mux, the negation and the rounding into ``vc_data[70]``. Nine of its cells were swapped
to their SLVT twins, which moves no cell and changes no wire, and the worst path is again the start's own.

Results
=======

==================================  ===============  ===============
figure                              start (643c414)  ECO
==================================  ===============  ===============
placed standard cells               21,560           22,152
spares used                         --               258 of 264
new cells (change, repair)          --               398, 232
start cells moved, removed          --               18, 38 (0.26%)
start cells resized in place        --               81
nets rerouted (sign-off)            --               1,707
setup WNS at SS (sign-off)          18.97 ps         18.98 ps
hold WNS at FF (sign-off)           7.93 ps          6.21 ps
router violations, DRC              0, 0             0, 0
SLVT share                          28.0%            28.8%
cell area (sign-off)                2,683.4 um2      2,763.0 um2
==================================  ===============  ===============

Sign-off passed every check but ``record`` on the first run, which found no row for ``bpmd_part_eco`` in
``runs/signoff.csv``. A run with ``--record`` wrote the rows, and the run from a clean ECO build with the files as
committed reproduced every figure above and compared them::

  SIGNOFF PASS bpmd_part_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make check-eco`` passed::

  scan_shift: passed, 4 chains of 330 349 331 331 flops
  chain_count: passed, the chains hold all 1341 scan flops in use
  reset_xcheck: passed on part

With one new flop's scan input and enable tied low again and its successor joined to its predecessor, the shift
simulation still passed with 1,340 flops, and ``chain_count`` failed.

Earlier rounds
==============

A first round on the 227d2c8 partition wired 57 spare XOR2 with one input tied low into transmit 0's operands, to try
the mechanics. It routed clean in 15 minutes, but setup at SS fell from 10.0 to -4.5 ps on ``sum[170]``, whose operand
inverter took the XOR2 as one more load. The placement estimate had read that path at 46 ps. The round therefore
repairs the changed nets, aims setup 50 ps past the flow's margin on them, and times the routed result on extracted
wires. Three tool errors set the repair's limits. ``EST-0104`` (inconsistent parasitics state) came from repairing
over the start's SPEF after the netlist edits, so the changed nets are estimated from placement. ``RSZ-3006`` came from
a buffer that had to go in front of a held spare, so only cells with no pin on a changed net are held. ``ODB-0372``
came from a pin swap on a held net, so pin swaps, gate cloning and buffer removal are off.

The full change on the 227d2c8 partition (233 spares, 427 new cells) passed every sign-off check but the bench's, which
still expected link register 2 to read zero, and ``record``, at 10.0 ps setup and 8.2 ps hold. The first round on the
643c414 partition had no threshold swap and came out at 2.5 ps setup at SS, which is why the round now ends with one.

Timing against the frozen partition
===================================

``make report-eco-timing`` (``scripts/eco_timing_report.tcl``) reads both sign-offs' netlists and SS parasitics with
the partition's functional SDC at SS. On release 1.0's build (a324e25), whose partition and ECO layouts are byte for
byte those above::

  eco_timing_report: build/signoff/bpmd_part, SS, func
  clock arrival: 1345 register clock pins, mean 316.5 ps, earliest 298.0 ps, latest 346.6 ps
  clock nets: 201, wire capacitance 665.4 fF
  transmit 0 sums: worst setup 104.1 ps
  transmit 1 sums: worst setup 113.4 ps
  transmit 2 sums: worst setup 123.6 ps
  transmit 3 sums: worst setup 97.4 ps
  rotated_slot (2 registers): worst setup 97.4 ps, to u_accumulator/sum[131]$_SDFF_PP0_/D

  eco_timing_report: build/signoff/bpmd_part_eco, SS, func
  clock arrival: 1345 register clock pins, mean 324.6 ps, earliest 305.3 ps, latest 351.4 ps
  clock nets: 201, wire capacitance 736.3 fF
  transmit 0 sums: worst setup 41.5 ps
  transmit 1 sums: worst setup 32.9 ps
  transmit 2 sums: worst setup 124.7 ps
  transmit 3 sums: worst setup 139.8 ps
  rotated_slot (2 registers): worst setup 44.2 ps, to u_accumulator/sum[169]$_SDFF_PP0_/D
  controls (7 registers): worst setup 32.9 ps, to u_accumulator/sum[227]$_SDFF_PP0_/D
  beat_sign (1 registers): worst setup 235.4 ps, to u_accumulator/vc_data[49]$_SDFF_PP0_/D
  code_row (12 registers): worst setup 620.2 ps, to spare_47/D

The report stops with ``FAIL`` on an input that it cannot read; with the ECO's change file missing it printed
``FAIL eco_timing_report: /nonexistent/6_0_change.tcl not found`` and the target failed.

Clock. The ECO keeps the clock tree's cells and connections (sign-off's ``frozen``), but its registers see the edge
8.1 ps later on average at SS. The wire capacitance of the clock nets rose by 70.9 fF (10.7%), from the ECO's new and
rerouted signal wires beside them: the round's detailed route reworked the wires around the changed nets, and the
coupling of a clock net counts in its load. A probe of the two routed databases (an ad hoc OpenSTA and odb session
on the flow's own SPEF, not a committed script) found the wires of 27 of the 193 clock nets changed, the ``clk`` port
net's among them (1.75 to 2.08 fF), and the arrival 2.2 ps later at the root buffer's input and 14.6 to 16.3 ps later
at the accumulator's hold-clock leaves, which carry the most new wiring nearby. Flat timing with
the ECO partition in all eight places passes (+19.0 ps setup, +5.1 ps hold), so nothing was changed for it. A later ECO
should keep the clock nets' wires out of the detailed route's rework and their neighbouring tracks free.

Paths. The plan put the slot decode one stage earlier so that the controls reach the accumulators from registers, as
``rotated_slot`` did at 95 ps (c573b1c) and 97.4 ps (the start). The control registers reach the sums with 32.9 ps:
each of the seven spare flops that hold them sits where the spares were placed, and its decode net reaches some 100
accumulator pins through an inverter and a chain of four BUFx16f that repair added (340 ps at SS from the flop's
output to the last buffer's). Transmit 0's sums lost
62.6 ps, mostly to the operand XOR2 (93 ps on the worst path, which starts at ``rotated_q[1]``); its loop gained only
the AO22. Transmits 2 and 3 kept or gained slack. All of these meet the clock, and the partition's worst path is still
the start's own (+19.0 ps).

Top sign-off on the ECO views
=============================

On release 1.0's build the top's sign-off timing checks ran on the ECO partition's hand-off views in place of the
frozen ones (``make signoff-top-eco-views``): all eight passed (``SIGNOFF PARTIAL bpmd_top: 8 passed``), with setup
+19.3 ps at SS and hold +5.1 ps at FF, the figures of the frozen views, since the top's worst paths are its own
(``runs/release-1.0.rst``).

Not run or open
===============

The partition's own final setup swap (``flow/bpmd_part/setup_swap.tcl``) is not run in the ECO's final report, since
its extraction takes eight threads. The round's own swap, on four threads, does the same on the ECO's paths. The ECO
partition is not placed in the top's layout: the top's GDS holds the frozen partition. The top is timed with it flat
(``make check-eco-flat-timing``, which passes) and, through its views, by the top's sign-off timing above.
