================================================================================
Release 1.1.1: ``TWIDDLE_BITS`` at both levels, and flat hold at SS
================================================================================

Release 1.1.1 is commit 1b4d906. It mends two faults and one stale comment of release 1.1, and builds and signs off
every level again in one ``make signoff SIGNOFF_RECORD=--record`` from an empty ``build/`` in a clean clone. The top's
clock tree is release 1.1's (``TOP_CLOCK_TREE=release-1.1``, the default).

The faults
==========

``TWIDDLE_BITS`` did not reach the partitions
---------------------------------------------

``rtl/bpmd_top.sv`` instantiated ``bpmd_part`` eight times without passing ``TWIDDLE_BITS``, so every partition took
its own default of 12 whatever the top's width. At W = 16 its ``ph_cos`` and ``ph_sin`` ports kept the low 12 bits of
the top's 16-bit twiddle, and the rotator divided by 2^11: the output was wrong at every width but 12. The width
mismatch on the port connections gave only a warning.

The mend passes ``TWIDDLE_BITS`` on each instance. ``eco/rtl.patch`` does not touch the instances and applies
unchanged, and the shipped top's RTL is the patched copy of the same ``bpmd_top.sv``. In the flow, the Makefile
exports one ``TWIDDLE_BITS`` (12 to 16, default 12), which the partition's, the ECO partition's and the top's synthesis
take as their top parameter, and which each synthesis stage's key holds. The top's synthesis reads the partition as a
black box of its Liberty view, which has no parameter, so its first step reads a port-only stub of ``bpmd_part``
(``scripts/module_stub``) in the view's place; ``flow/bpmd_top/synth_canonicalize.tcl`` takes the parameter off the
eight instances and reads the view back, and ``scripts/check_part_instances`` stops the stage unless ``1_2_yosys.v``
instantiates ``u_part0`` to ``u_part7`` as ``bpmd_part`` with no parameter list. Three tries on the way to that:

- the parameter on the instances alone: the front end stops, since the view's module has no parameter
  (``parameter 'TWIDDLE_BITS' does not exist in 'bpmd_part'``, seen on a small case first);
- the partition's RTL among the top's sources: the front end still elaborates a black box's body and stops on its
  submodules and SRAM (``unknown module 'fakeram_256x64'``);
- the stub beside the view: the hierarchy check ahead of the flow's hook stops on the instance's parameter; the view
  is therefore left out of that one step and read back in the hook, since the synthesis step after it needs the
  view's area (``Missing cost information on instanced blackbox bpmd_part`` without it).

``check_part_instances`` was seen to fail on a netlist without the instances (the partition's ``1_2_yosys.v``:
``holds partition instances none, not one each of u_part0 to u_part7``).

Flat timing checked hold at FF only
-----------------------------------

``scripts/flat_timing.tcl`` mapped each corner to one check, setup at SS and hold at FF, so the three flat
configurations never timed hold at SS. It now times setup and hold at SS and hold at FF, in each mode, and fails on a
negative worst slack or any violating endpoint of either check. A dry run on the synthesized netlists (ideal clocks, no
parasitics), which have no hold repair, fails the new check::

  flat_timing: SS setup worst slack 134.4 ps, total 0.0 ps, 0 violating endpoints (paths in .../func_SS_setup.rpt)
  flat_timing: SS hold worst slack -12.6 ps, total -6436.9 ps, 512 violating endpoints (paths in .../func_SS_hold.rpt)
  FAIL flat_timing: func SS hold worst slack -12.6 ps on 512 endpoints

The top's own sign-off times hold at SS across the boundary through the partition's Liberty view, which holds only the
late clock-to-output, so it reads those paths late. The top's repairs already gave every register behind a partition
output the difference between the view's arc and the early clock-to-output as hold margin, measured at FF alone. The
partition's slow view session now also writes the early clock-to-output at SS
(``bpmd_part_slow_output_early.tsv``), and each register clock pin takes the larger of the two corners' margins, since
a clock uncertainty holds at every corner. At SS the gap is about twice that at FF (``cfg_sdo``: 384.2 ps early at SS
against 217.9 ps at FF; the view's arcs are later still). The top's tree step read::

  Partition hold margins: slow 624 outputs up to 61.0 ps, fast 624 outputs up to 30.3 ps; on 606 register clock pins

The stale comment
-----------------

The top's SDCs gave the insertion as 850 ps at SS; they now give about 776 ps (integration guide, Clocks).

Tests before and after the mend
===============================

The locked benches take W from ``BPMD_TWIDDLE_BITS`` (12 when it is not defined) and pass it to the design.
``make bench-w16`` (in ``make ci`` and ``make signoff``) runs the top bench at W = 16 on the frozen top's twelve runs
and on the shipped top's fifteen, from ``tb/`` and its patched copy. With the instances as at 8ec5fef, on copies of the
tree, every run failed at range bin 0::

  bench_runs: FAIL test=workload: exit code 1; first failure: BENCH FAIL cycle 7677: range bin 0 cell 0 transmit 0
    channel 0: I 5 Q -7, expected I -9396 Q 13470
  bench_runs: FAIL test=table: exit code 1; first failure: BENCH FAIL cycle 14389: range bin 0 cell 1 transmit 0
    channel 0: I 0 Q 0, expected I 1000 Q 0
  FAIL bench_runs: 12 of 12 runs failed: ...          (frozen top)
  FAIL bench_runs: 15 of 15 runs failed ...           (shipped top)

With the mend::

  bench_runs: passed, 12 runs                         (frozen top, W = 16)
  bench_runs: passed, 15 runs                         (shipped top, W = 16)

The sign-off command's design check refuses a bench that overrides a parameter (``fail bench/parameters: 1 overrides
of the design's parameters: tb/bpmd_part_tb.sv:41 bpmd_part #``), and its mutant build stops on it
(``%Error-PINNOTFOUND: ... Parameter not found: 'TWIDDLE_BITS'``), since the netlists that it builds hold no
parameters. The design files therefore name copies that ``scripts/signoff_bench`` writes under ``build/``: the same
benches with the design at its defaults, W = 12, which stop at time 0 if built at another width. The script fails on a
bench without the override (``holds 0 TWIDDLE_BITS overrides of the design, not one``). With the copies, ``design``,
``bench`` and ``mutants`` pass at ``bpmd_part`` and ``bpmd_top``.

How the run was made
====================

A clean clone of 1b4d906 ran ``make signoff SIGNOFF_RECORD=--record`` from an empty ``build/`` from 17:37 to 20:33
UTC on 2026-12-27, ``real 175m44.207s``, and ended with ``signoff: every step passed``. CI ran on a clean clone of
a15c70c (1b4d906 with two documents changed) during the first phase. A build of 8ec5fef (release 1.1's flow inputs
but for the top's tree scripts, which are not the default's) made its partition, views and ECO partition on the same
machine for the comparison below, and a development build of 1b4d906's flow inputs made the partition and the top's
synthesis ahead of the run.

======================================  ==============  =========  =================================================
step                                    phase, start    time       result
======================================  ==============  =========  =================================================
``signoff-part``                        1, 17:37        31m45s     ``SIGNOFF PASS bpmd_part: 27 passed``
``top-build``                           2, 18:09        104m06s    top flow to GDS on the routed partition's views
``signoff-eco``, then ``check-eco``     2               55m30s,    ``SIGNOFF PASS bpmd_part_eco: 28 passed``; chains
                                                        1m03s      and reset run pass
partition checks                        2               1m15s      floorplan, reset (RTL, netlist), scan: all pass
``top-eco-final``                       3, 19:53        2m41s      shipped top streamed
``signoff-top-run``                     4, 19:56        29m58s     ``SIGNOFF PASS bpmd_top: 28 passed``
``signoff-top-eco-run``                 4               30m15s     ``SIGNOFF PASS bpmd_top_eco: 29 passed``
top reset runs, frozen and shipped      4               19m04s,    both pass
                                                        20m11s
scan, floorplans, bench runs            4               12m18s     all pass; ``bench-top-eco-rest`` 3 runs,
                                                                   ``bench-w16`` 12 and 15 runs
drop sums, clock figures, three flat    5, 20:26        7m         all pass
timings
======================================  ==============  =========  =================================================

The tool's own lines and the own checks
=======================================

::

  SIGNOFF PASS bpmd_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpmd_part_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpmd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bpmd_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  scan_shift: passed, 4 chains of 330 330 330 331 flops
  scan_shift: passed, 4 chains of 330 349 331 331 flops
  scan_shift: passed, 9 chains of 1820 1820 1820 1820 1820 1820 1820 1821 91 flops
  scan_shift: passed, 9 chains of 1840 1840 1840 1840 1840 1840 1840 1841 91 flops
  chain_count: passed, the chains hold all 14812 scan flops in use
  reset_xcheck: passed on part top        (RTL), and on the partition, ECO partition, top and shipped top netlists
  ok   SLVT is 28.0% of 21527 cells       (partition); 3.5% of 19228 cells at each top level, limit 35%
  ok   utilization 53.1% (2752.7 um2 of cells over 11955.7 um2 of core less 6768.2 um2 of SRAMs and halos)
  bench_runs: passed, 3 runs              (bench-top-eco-rest)
  bench_runs: passed, 12 runs             (bench-w16, frozen top)
  bench_runs: passed, 15 runs             (bench-w16, shipped top)
  ir_sum: passed, summed static drop 2.419% against the 3.0% limit
  ir_sum: passed, summed static drop 2.471% against the 3.0% limit

Flat timing, each line with ``total 0.0 ps, 0 violating endpoints`` and each run followed by ``flat_timing:
passed``:

=========================  ============  ============  ============  ============  ============  ============
configuration              func SS       func SS       func FF       shift SS      shift SS      shift FF
                           setup         hold          hold          setup         hold          hold
=========================  ============  ============  ============  ============  ============  ============
frozen partition           +11.5 ps      +15.1 ps      +6.4 ps       +5722.5 ps    +25.3 ps      +7.6 ps
ECO partition              +11.5 ps      +15.1 ps      +6.2 ps       +5722.5 ps    +21.5 ps      +6.2 ps
shipped top's sign-off     +11.5 ps      +15.1 ps      +6.2 ps       +5722.5 ps    +21.5 ps      +6.2 ps
=========================  ============  ============  ============  ============  ============  ============

The worst hold at SS in the functional mode ends at ``u_output_gather/g_pair[2].mid_data[53]``'s scan input, from
the pair tap register ``u_input_fanout/g_pair[2].u_feed/tap_write_data[85]``: a scan hop between two top registers.
The output-gather registers that capture partition outputs come next, from +19.7 ps.

Figures before and after
========================

The partition and the ECO partition are byte for byte release 1.1's flow output: the final DEF, netlist and database of
``bpmd_part``, and the synthesized netlist and its databases through the clock tree, equal those of the 8ec5fef build
and of the development build, and so do its views at SS, TT and FF and its LEF abstract; the final DEF, netlist and
databases of ``bpmd_part_eco`` equal the 8ec5fef build's. Their GDS files differ in time stamps only, and the SPEF in
its date line. Their rows of ``runs/signoff.csv`` are unchanged.

The top was built again. Its synthesized netlist holds the same cells as release 1.1's, sorted line by line, but the
instances' source lines and the port order of two spine modules (``bpmd_input_fanout``, ``bpmd_output_gather``)
differ, so its layout is a new one. Against release 1.1's rows (``--record`` rewrote these ten):

===================================  ================  ================
figure                               release 1.1       release 1.1.1
===================================  ================  ================
setup WNS at SS                      +19.3 ps          +11.5 ps
hold WNS at FF                       +5.1 ps           +6.4 ps
hold WNS at SS                       +7.2 ps           +15.1 ps
cell area                            2,925.39 um2      2,952.11 um2
wire length                          521,751 um        522,317 um
power, ``test=workload``, top        538.53 mW         538.59 mW
power, shipped top                   542.75 mW         542.81 mW
``clk`` mean arrival at SS           775.8 ps          775.6 ps
``clk`` skew at SS                   84.7 ps           86.0 ps
hold cells (``hold_cells.tcl``)      2,451             2,722: 961 ``fft_data``, 1,149 scan hops, 612 other
top's own power                      25.87 mW          25.93 mW: clock 4.74, hold cells 0.65
static drop, summed                  2.419%, 2.471%    2.419%, 2.471%
===================================  ================  ================

The 271 extra hold cells are the cost of the SS margin, which also holds at FF: 205 on scan hops, among them the hops
from each partition's scan outputs into its own next chain's input, and 66 on functional paths behind the partition
outputs. The worst setup path is of release 1.1's kind: ``u_sequencer/state[0]`` into the enable of a copy of pair 2's
mid-spine write clock gate (``clone_1_u_input_fanout_g_pair_2_u_feed_u_mid_write_gate_u_cell``), whose clock pin sits
early on the tree; it moved from +19.3 to +11.5 ps with the new layout. The partition clock pins see ``clk`` at 489.8
to 509.7 ps at SS (``top-clock-figures``).

Documents
=========

Eight rules of the interface document and the specification that a bench writer had to guess are now stated where a
reader looks (218bacb): ``ang_data`` and ``vc_data`` are undefined from the fall of ``rst_n``; ``ang_`` gives at most
three beats after the pin falls; when a request and an acknowledge still cross at a reset; in which ``clk`` cycle the
clk side carries out an access, and what a disable takes; what ``BEAT_COUNT`` counts; the link access times in
``reg_clk`` cycles; and when ``reg_clk`` may stop. They describe the design as built, so no test or layout changed.

After the run
=============

CI (``.ci/run`` with an empty ``HOME``) on a clean clone of a15c70c, during the run's first phase::

  ci: 11 passed, 0 failed
  real    16m10.282s

``make handoff`` in the same clone, after the run, took ``real 7m20.797s``, wrote the views of all four levels and
rebuilt no flow stage. Before it, ``make top-route-image`` was started in the clone without ``PART_VIEWS``, so it
keyed the top's stages on the placed partition's views (``build/abstract``), found every key changed and started the
top's synthesis again; it was stopped in synthesis before it had written a netlist (only the intermediate
``1_1_yosys_canonicalize.rtlil`` was rewritten). The keys were then computed again on the routed partition's views,
which gave their earlier content, and dated before the stage results, so that no stage counted as changed; the
picture was drawn with ``PART_VIEWS=build/views``. The sign-off results above had all been written before.

The hand-off's clock reports and models of the top, read for the integration guide::

  bpmd_top SS clk: 3993 registers, mean arrival 775.6 ps, 722.7 to 808.7 ps, skew 86.0 ps
  bpmd_top FF clk: 3993 registers, mean arrival 460.6 ps, 435.4 to 493.7 ps, skew 58.2 ps
  min_clock_tree_path, max_clock_tree_path (rising): 445.4 and 811.0 ps at SS, 274.2 and 495.7 ps at FF


DRC draws of the new top
------------------------

Beside the sign-off's own draw, two further draws of the shipped top ran in the clone after the hand-off,
``signoff run signoff/bpmd_top_eco.toml --only drc --seed N -j 2 --out build/drc_seeds/bpmd_top_eco_seedN``, each on
281 of the die's 1,404 windows in about 73 minutes: seeds 1 and 2 both ``PASS  drc  3 of 3 items passed``, with
403,450 and 404,850 markers in the 16 rules that stock blocks break too, which are not judged. The number of distinct
windows that the three draws cover together was not counted.

What was not checked
====================

- No layout of a width other than 12 was built. At W = 16 only the RTL benches ran.
- The DRC deck ran on 36 of the partition's 132 windows and 281 of each top's 1,404, as in every sign-off, and on two
  further draws of the shipped top.
- The top's routed picture (``runs/bpmd_top_6_final.png``) was drawn again from the release build
  (``make PART_VIEWS=build/views top-route-image``); the partition's pictures stand, since its layout is unchanged, and
  the top's placement picture is release 1.1's.
- The trunk tree (``TOP_CLOCK_TREE=trunk``) was not built with these changes.
