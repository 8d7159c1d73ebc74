=================================
Closure: flat hold and a clean run
=================================

On 227d2c8 both levels gave SIGNOFF PASS, but flat timing across both levels missed hold at FF in the functional
mode::

  flat_timing: hold worst slack -5.5 ps, total -10.2 ps, 3 violating endpoints

All three were scan hops from a partition's output register into the top's output-gather tap registers, the worst
``u_part6/u_accumulator/sum[11]`` through ``u_part6/scan_out_buffer_3`` to
``u_output_gather/g_pair[3].tap_data[18]/SI``. The top's own sign-off timed the same path through the partition's fast
view and passed it by 13.3 ps.

Why the view and the flat netlist differ
========================================

The two analyses agree on the top's side to the picosecond (launch at the partition's clock pin 260.5 ps, capture
clock 501.4 ps, reconvergence credit 27.5 ps). They differ in the partition's clock-to-output for this pin:

==============================================================  ===========
source                                                          ps
==============================================================  ===========
flat netlist, early (partition clock pin to ``scan_out[3]``)    216.8
partition alone, FF, early arrival at ``scan_out[3]``           216.4
partition alone, FF, late arrival at ``scan_out[3]``            255.2
fast view, fall arc at the top's load, as the top reads it      235.3
==============================================================  ===========

A Liberty timing model holds one delay for each arc, and ``write_timing_model`` takes the late analysis. The fast
view's arc therefore carries the partition SDC's late derate (1.05) and the tree's late slews, and the top applies its
own early derate (0.95) on top of it: 0.95 x 247.7 = 235.3 ps. The late arrival is 18% above the early one at the same
corner, 10.5 points from the two derates and the rest from the late slews along 150 ps of clock tree. The clock pin's
drive is not the cause: the partition alone, with no driving cell on ``clk``, gives the same early arrival as flat
timing (216.4 against 216.8 ps). Nor is the output hold budget, which the partition meets by 42 ps against its own
mean register arrival. Over the 78 outputs, 0.95 times the late arrival exceeds the early arrival by 18.0 to 26.1 ps.
Through the top's views the error reaches 29.4 ps on the routed 227d2c8 layout.

Fix
===

The partition's fast view session writes, beside the Liberty view, each output's early clock-to-output
(``bpmd_part_fast_output_early.tsv``, ``flow/bpmd_part/output_early.tcl``). The top's repairs after the tree, after
each routed round and in the final stage (``flow/bpmd_top/part_hold_margin.tcl``) measure, for each partition output
pin, how far the view's arc exceeds that early delay, and give every register that the pin reaches that much more hold
uncertainty, for the repair alone. The sign-off SDC is not changed, and no exception or budget is eased. Read back on
the 227d2c8 layout through the views, the margin reproduces the flat miss (``tap_data[18]/SI`` at -5.65 ps against
-5.5 ps flat), on 605 register clock pins, with margins up to 29.4 ps.

Writing the fast view from the early analysis was the other way. It would need the view's output arcs without derate
and with early slews, while its input checks must keep both derates, and ``write_timing_model`` has no option for
either, so the margin goes into the repair where the difference can be measured per pin.

Partition hold margin
=====================

The partition's repair kept 20 ps of hold margin on every path, for 10 ps of routing parasitics and about 6 ps that a
port path loses when timed flat inside the top. Only port paths lose that. The repair now keeps 10 ps everywhere and
10 ps more, as clock uncertainty for the repair alone, on the 143 registers that capture input ports
(``flow/bpmd_part/cts_finish.tcl``). The outputs already met their hold budget by 26 ps or more at FF.

The clean run
=============

``make signoff SIGNOFF_RECORD=--record`` started in a clean clone of c900e62 with an empty ``build/``. The partition
routed with no violation, but its sign-off failed on one item::

  FAIL  slack        35 of 36 items passed
  SIGNOFF FAIL bpmd_part (not signed off): 26 passed; failed: slack

The flow's final report read the same figure (``final slow: setup WNS -0.3 ps``). The path ran from
``u_rotator.g_channel[0].u_multiplier/sine[1]`` through the placement buffer ``place3568`` (BUFx10, 87 loads, 81 fF),
whose wire to the far loads took 80 ps at a slew of 245 ps, into ``qs_low[19]``. Detailed routing had cost 21 ps
of setup after the repair at the tree (+21.3 ps), against 10 to 20 ps on earlier layouts.

The run was stopped at the top's synthesis. The partition's final stage now extracts the routed wires and swaps the
cells of every setup path under 5 ps at SS to their faster threshold twin (``flow/bpmd_part/setup_swap.tcl``). A twin
has the same footprint and pins, so no wire moves and the port arcs of the views stay as they were. ``make signoff
SIGNOFF_RECORD=--record`` then started again in a clean clone of 643c414. The partition reproduced the first run's
layout to the picosecond, and the final stage read::

  Setup swap: worst setup -0.31 ps at SS, worst hold 7.93 ps at FF on the extracted wires
  Setup swap: pass 0, path at -0.31 ps, 4 cells swapped
  Setup swap: worst setup 18.97 ps at SS, worst hold 7.93 ps at FF after it

  SIGNOFF PASS bpmd_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Partition before and after
--------------------------

The first column is the partition that the top of 227d2c8 was built on (content of c573b1c, built in a clean clone
at 62564a0 and signed off at 2272fec), the second that of 643c414. The hold-buffer counts are the flow's own
(``report_hold_buffers``, in its CTS log and final report).

=======================================  ==============  ==============
figure                                   c573b1c         643c414
=======================================  ==============  ==============
hold buffers inserted after the tree     1,254           545
hold buffers in the final report         1,273           556
of these on scan inputs                  1,049           355
placed standard cells (sign-off)         22,279          21,560
cell area (sign-off)                     2,736.0 um2     2,683.4 um2
routed utilization (own script)          54.1%           53.1%
SLVT share (own script)                  27.2%           28.0%
setup at SS (sign-off)                   +10.0 ps        +19.0 ps
hold at FF (sign-off)                    +16.0 ps        +7.9 ps
hold at SS (sign-off)                    +23.1 ps        +24.6 ps
port skew (sign-off)                     17.8 ps         18.1 ps
=======================================  ==============  ==============

Most of the 717 hold buffers that went were on scan hops between neighbouring flops. Hold at FF now keeps 7.9 ps
inside the partition, where no flat loss applies, and the registers that capture inputs keep their 20 ps.

The top
=======

The top of 643c414, built in the same clone on the partition above, failed its sign-off on two items::

  fail hold/func/FF: -0.002584 ns (at least 0), fft_data[23] to u_input_fanout/beat_data[23]$_DFF_P_/D; 8 of 9130
  endpoints miss
  fail port_skew/func/SS/clk: 0.056038 ns (at most 0.046875), u_input_fanout/beat_data[331]$_DFF_P_/CLK at 0.8279,
  mean 0.7719; 6 of 1096 port registers over

Port skew. ``beat_data[331]`` hung on ``clock_split_44``, a BUFx4 that the leaf split of ``cts_finish.tcl`` had put
behind ``clkbuf_leaf_13_clock_band_out_regs``, 31 ps after its neighbours at SS. The split now moves the leaf buffer
to its first group and gives every other group a copy of it from the same input net, so no register gets an extra
stage. At the tree, on the same placement::

  before: clock slow: 1089 band port registers, insertion 801.7 ps, 790.8 to 845.2, furthest 46.8 ps from the mean
  after:  clock slow: 1089 band port registers, insertion 801.9 ps, 790.8 to 817.7, furthest 18.7 ps from the mean

Setup after the tree rose from +1.7 to +17.5 ps with it, and the hold buffers stayed at about 2,150.

FFT input hold. The post-route repair read its constraints before the first extraction, so the register that the
port budgets count from was chosen over placement estimates. The repair read +3.2 ps at FF where the final report,
which reads the extraction first, found -4.6 ps; the final stage's threshold swap recovered only 3.4 ps of that. The
repair now sources the constraints over the first extraction. After the third routed round two scan hops between tap
groups, with no cell between their flops, still missed hold (-3.2 ps at SS, -0.8 ps at FF). The final stage's swap
now also works at SS under 3 ps and gives such a hop's launching flop its slower threshold twin, unless setup at SS
falls under 5 ps::

  Final hold repair: u_input_fanout/g_pair\[2\].u_feed/tap_write_data\[121\]$_DFF_P_ SDFHx1_ASAP7_75t_L to
  SDFHx1_ASAP7_75t_R, for u_output_gather/g_pair[2].mid_data[58]$_DFF_P_/SI at -0.77 ps (fast)
  Final hold repair: worst hold 5.06 ps at FF and 7.18 ps at SS, worst setup 19.34 ps at SS after it

Routed repair of the top at 3c69a17 (flow's own extraction, SS setup, SS and FF hold):

==================  =========  =========  =========
step                setup SS   hold SS    hold FF
==================  =========  =========  =========
first extraction    +2.6       -6.5       -5.5
after round 1       -1.1       -5.0       -0.8
after round 2       +9.1       -3.2       -0.8
final stage         +19.3      +7.2       +5.1
==================  =========  =========  =========

The sign-off then passed::

  SIGNOFF PASS bpmd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================================  ==============  ==============
figure (top sign-off)              227d2c8         3c69a17
=================================  ==============  ==============
setup at SS                        +48.9 ps        +19.3 ps
hold at SS                         +19.9 ps        +7.2 ps
hold at FF                         +2.8 ps         +5.1 ps
port skew at SS (limit 46.9)       43.3 ps         24.6 ps
clock-pin slew at TT (limit 60)    51.4 ps         53.6 ps
insertion at SS                    772 ps          776 ps
skew at SS                         98.4 ps         84.7 ps
placed cells                       18,809          18,947
power                              539.1 mW        538.5 mW
static drop                        1.96% / 1.99%   1.99%
=================================  ==============  ==============

How the run was made
====================

The partition was built from an empty ``build/`` at 643c414 and has not changed since. The top's synthesis,
floorplan and placement are those of that build; its tree, routing and final stage were rebuilt at 3c69a17, and the
final stage read the hold swap of e0f6248, which landed while the route stage ran. Each stage was kept or rebuilt by
the content of its inputs. This is not one ``make signoff`` from an empty ``build/`` at a single commit: that would
take about three hours more. It was made next, at a324e25, and reproduced these layouts byte for byte in every
final DEF and netlist (``release-1.0.rst``).

Own checks
==========

The own checks of ``make signoff`` ran in the same clone after the sign-offs; flat timing ran twice, once beside the
loop (``build/checks/flat_timing_early``) and once in it, on the same layouts::

  scan_shift: passed, 4 chains of 330 330 330 331 flops
  scan_shift: passed, 9 chains of 1820 1820 1820 1820 1820 1820 1820 1821 91 flops
  reset_xcheck: passed on part top
  reset_xcheck: passed on part
  reset_xcheck: passed on top
  ok   SLVT is 3.6% of 18947 cells, limit 35%
  ir_sum: passed, summed static drop 2.419% against the 3.0% limit
  flat_timing: setup worst slack 19.0 ps, total 0.0 ps, 0 violating endpoints (func SS)
  flat_timing: hold worst slack 5.1 ps, total 0.0 ps, 0 violating endpoints (func FF)
  flat_timing: setup worst slack 5715.4 ps, total 0.0 ps, 0 violating endpoints (shift SS)
  flat_timing: hold worst slack 7.3 ps, total 0.0 ps, 0 violating endpoints (shift FF)

With the ECO partition's netlist and parasitics in all eight places (``make check-eco-flat-timing``), flat timing
gave +19.0 ps setup and +5.1 ps hold in the functional mode and +6.2 ps hold in shift mode, all passing, and
``make check-eco`` passed the ECO netlist's scan chains (all 1,341 scan flops on them) and its reset run. The flat hold
at FF went from -5.5 ps on 227d2c8 to +5.1 ps, and ``signoff/pending`` is empty.

Not checked: the ECO partition against ``scripts/check_floorplan.tcl``, which holds the frozen partition to its
spares and equal chains, and fails on the ECO by design (20 spare flops on the chains, chains of 330 to 349). Its
utilization read 54.6% and its SLVT share 28.8% there.
