===========================
Partition placement at SS
===========================

The partition was synthesized at ``TWIDDLE_BITS`` = 12 (21,349 cells with the SRAMs, 1,297 flops, 9 clock gates,
2,531 um2 of standard cells) and placed in the 104.058 x 125.28 um outline with scan flops swapped in after the
floorplan. Timing is read at the slow corner with an ideal clock, placement parasitics, 5% derates (10% on the
SRAM), 28 ps of setup uncertainty, and the clock gates in place.

First run
=========

Placed timing met the clock, but the worst paths all started at the ``ph_`` port registers::

  Startpoint: u_ports/twiddle_cosine[1]  Endpoint: u_rotator.g_channel[1].u_multiplier/qc_low[21]
  arrival 861.9 ps, required 874.5 ps, slack 12.6 ps
  fan-out before the first logic gate: register 91.6 ps, INVx4 65 ps, BUFx3 with 32 loads 107.6 ps

Each twiddle bit fed the partial-product arrays of both channels, so one shared register needed a 264 ps buffer tree.
A scratch global route of this database showed no overflow (M2 31% and M3 37% used) but WNS of -26.5 ps and TNS of
-194 ps, all on these paths.

Fix
===

The ``ph_`` port register moved into each channel's complex multiplier, so every ``ph_`` pin has two port registers,
each beside the array it feeds (commit e049656).

=========================  ===========  ===========
figure (SS, placed)        first run    second run
=========================  ===========  ===========
WNS                        +12.6 ps     +22.0 ps
TNS                        0            0
cells after placement      20,864       20,434
SLVT share                 27.8%        26.8%
utilization (plan's)       44.9%        44.0%
=========================  ===========  ===========

The second run's other path groups: SRAM read path +393 ps, accumulator loop +138 ps, inputs +207 ps, outputs
+193 ps (first run's figures, the paths are unchanged). Hold at the fast corner with an ideal clock was -2.1 ps at
three SRAM inputs, which the early SRAM clock branch is meant to cover.

``scripts/check_floorplan.tcl`` passes on the second run's database: SRAM rows and orientations as planned, soft
blockages over the pin channels, the spares (96 XOR2, 48 NAND2, 48 NOR2, 32 AO22, 16 INV, 24 scan flops), all 198
signal pins on the east edge, every flop a scan flop, every supply pin connected, ``MAX_ROUTING_LAYER`` M6. It was
seen to fail on a copy of the database with a bank flipped, a pin moved to the north edge on M5 and one flop swapped
back to a plain flop (8 failures). ``signoff run --early`` passes lock, placement, constrained, exceptions and sdc on
it.

The global placer reported a routability estimate of 1.16 that it could not bring down, while the scratch global
route showed no overflow. Global routing of the current database was not run in this record.
