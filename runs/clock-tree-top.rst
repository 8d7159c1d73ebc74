=================
Top clock tree
=================

The top's clock tree follows the plan: ``clk`` enters at the middle of the south edge, a trunk runs up the middle of
the spine, and each pair has a tap buffer that drives its spine stages (the ``bpmd_spine_feed`` instance and the tap
and mid-spine stages of its output gather). The band hangs on the trunk's root. ``flow/bpmd_top/cts_prepare.tcl``
builds the trunk and taps and hands the tree builder only the nets below them. ``flow/bpmd_top/cts_finish.tcl``
then hangs both partitions of each pair on a branch from the trunk repeater nearest their clock pins, puts the
table SRAM on the leaf net of the nearest ungated band register, and pads branches until they arrive together at
SS. Every figure here rests on the partition views estimated from the placed partition, whose arcs carry no clock
latency.

Runs
====

Gated nets left without a tree
------------------------------

The first run listed only the band and tap nets. The tree builder took the clock gates for macro sinks and built
nothing below them, so one ``ICGx1`` drove up to 144 flops::

  [INFO CTS-0011]  Clock net "clock_tap_2_out" for macros has 8 sinks.
  [INFO CTS-0011]  Clock net "clock_tap_2_out_regs" for registers has 17 sinks.
  [INFO CTS-0008] TritonCTS found 11 clock nets.

The script now lists every clock gate's output net as well (45 nets in all). The builder also cloned the tap buffer
of pair 3, whose stages span 400 um (``clone_1_clock_tap_3``), so the padding step takes a clone as a root too.

Padding that never settled
--------------------------

The first padding step added one buffer a round to every branch more than 8 ps early. A pad took 24 ps, so a
branch padded from 10 ps early ended 14 ps late and the others chased it. After 24 rounds the latest arrival had
crept from 769 to 1,017 ps at SS and the step stopped with an error. It now adds as many pads as fit into each
branch's deficit and never pads past the latest branch, so it ends in four to seven rounds with every branch
within one pad of the latest.

A trunk of four long hops
-------------------------

With one trunk buffer at each pair's centre, the hops were long wires on M5 and took 56, 76 and 109 ps at SS. The
branches balanced at SS came apart at FF, because a long wire's delay shrinks less from SS to FF than a buffer's:

=====================================  ===================  ===================
figure (placement parasitics)          four hops            12 repeaters
=====================================  ===================  ===================
clk registers at SS                    669 to 722 ps        551 to 603 ps
clk registers at FF                    401 to 509 ps        321 to 375 ps
pads                                   238                  151
=====================================  ===================  ===================

The trunk now has a repeater at least every 45 um up to the northern partition pins, and each tap and partition
branch hangs on the repeater nearest it.

Result
======

The run on the final placement (pin spans inside the die) gave these figures, at placement parasitics, after
repair, with 175 pads of 26 ps:

=========================================  =================  =================
figure                                     SS                 FF
=========================================  =================  =================
insertion at the band's port registers     598.1 ps           354.1 ps
port registers, earliest to latest         579.8 to 612.9     337.0 to 367.5
port registers, furthest from the mean     21.3 ps            21.4 ps
all 3,993 clk registers                    579.8 to 643.1     337.0 to 407.8
table SRAM clock, behind the mean          25.6 ps            12.2 ps
reg_clk registers                          88.2 to 90.2       51.6 to 53.4
=========================================  =================  =================

=====  ===========================  ==========================  ===================================
tap    tap input, SS / FF (ps)      registers, SS / FF (ps)     partition clock pins, SS / FF (ps)
=====  ===========================  ==========================  ===================================
0      363.4 / 215.0                603.3 / 353.3               607.2 / 365.0
1      324.2 / 196.4                599.4 / 354.4               598.9 / 365.2
2      337.4 / 208.1                608.4 / 370.0               594.6 / 366.2
3      337.4 / 213.6                599.3 / 365.5               589.8 / 368.7
=====  ===========================  ==========================  ===================================

A tap's input time includes the pads in front of its buffer, so it differs with the depth of the tree below it and
with its place on the trunk. The taps' registers arrive within 9 ps of each other at SS. The partitions' port registers sit at their clock pins here, since the
estimated views carry no latency. The estimated partition clock pin is 287 fF, the whole unbuffered clock net of the
placed partition, so each pin has a ``BUFx16f`` leaf beside it. Before padding, the latest branches were the deepest
gated branch of pair 3 (556 ps) and pair 3's partition pins (549 ps), and they set the insertion.

Timing after the tree::

  [INFO RSZ-0046] Found 1039 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3203 hold buffers.
  cts slow: setup WNS 143.8 ps, TNS 0.0 ps, hold WNS 6.2 ps, TNS 0.0 ps
  cts fast: setup WNS 295.5 ps, TNS 0.0 ps, hold WNS 3.6 ps, TNS 0.0 ps

Of the 3,071 hold buffers left after legalization, 1,499 sit on the ``fft_data`` inputs, 886 on other functional
paths and 679 on scan inputs. The FFT inputs take three a bit, because their minimum input delay of 0 counts from
the mean register arrival while the capturing register's clock is read late: at FF, ``fft_data[100]`` is launched
at 358 ps (the reference register) and captured at 435 ps with the 5% late derate and the 8 ps uncertainty. The
input registers are port registers, so they can't be clocked early to save these buffers.

Routed partition views
======================

Once the routed partition's views appeared in ``build/views``, the top was synthesized, placed and given its tree
again from them, in a scratch work area (``build/flow/bpmd_top_views``) so that the routed top on the estimates
stayed intact. The new LEF differs from the estimate only in its obstructions, which start 0.3 um lower inside the
outline. The slow view's clock tree paths are 112 to 312 ps (cell rise), and ``partition_latency`` takes the
maximum, 312 ps at SS, close to the 315 ps mean register arrival of the partition's own tree. Its clock pin is
6.5 fF.

The partitions' port registers now sit 312 ps behind their pins, so every branch of the top is padded up to the
latest partition, and the insertion rises by about 230 ps:

==========================================  =========================  =========================
figure (placement parasitics, new views)    SS                         FF
==========================================  =========================  =========================
insertion at the band's port registers      826.7 ps                   485.0 ps
port registers, furthest from the mean      15.8 ps                    12.5 ps
all clk registers                           782.9 to 860.1 ps          462.2 to 520.7 ps
partition clock pins, pairs 0 to 3          511, 501, 522, 521 ps      304, 303, 320, 325 ps
==========================================  =========================  =========================

Before padding, pair 3's partitions were the latest branch at 744 ps (432 ps at the pin and 312 inside), but the
latest arrival then drifted to 837 ps over four rounds of padding, which is not yet understood. Timing repair then
stopped the stage::

  [INFO RSZ-0094] Found 7 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 1375 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4339 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The setup misses are the functional-mode paths from the partitions' last scan flops to ``scan_out[4]`` to
``scan_out[7]`` (-102.8 ps after repair), which now carry the partition's latency. The hold misses start at
-97 ps and are mostly the FFT input registers: their minimum input delay of 0 counts from the reference register's
early clock, and the capturing register's late clock is 5% longer on an insertion of 485 ps at FF, with no
reconvergence credit between the two.

Open
====

* The top on the routed views does not get through its clock tree stage. It needs a shorter insertion (a faster
  trunk on the upper layers, and an explanation of the drift in the padding loop), and a decision on the FFT input
  hold, which grows with the insertion and is the review's row 13 case.
* ``partition_latency`` reads the maximum clock tree path of the view. The rule that a view with a zero minimum
  carries no latency holds for the estimated views only.
* Not run: sign-off's clock checks (slew, port skew) on either tree.
