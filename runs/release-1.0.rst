===========================================
Release 1.0: one clean ``make signoff``
===========================================

Release 1.0 is commit a324e25, tagged ``release-1.0``. Its run is one ``make signoff SIGNOFF_RECORD=--record`` from
an empty ``build/`` in a clean clone of that commit, with every level built from the RTL to GDS, the ECO included,
each level signed off and the own checks run after them. Nothing was built or kept from an earlier run.

How the run was made
====================

Two clean clones of a324e25 ran ``make signoff SIGNOFF_RECORD=--record`` side by side on 2026-12-26, from 10:31 UTC,
each with an empty ``build/``: the release run on cores 0 to 7 and a repeat on cores 8 to 14. Every flow stage has a
pinned thread count (eight for the partition and the top, four for the ECO), so the two runs differ only in their
timing. The lock was compared in the project's own checkout (``signoff run --only lock`` passed at all three levels);
a clone outside it has no lock folder, so ``lock`` is not applicable there.

The release run took 4 hours 24 minutes (``real 263m45.933s``): the partition to its sign-off 35 minutes, the top's
flow about 112 minutes and its sign-off 26, the ECO's synthesis, round and final report 26 minutes and its sign-off 6,
and the own checks 59, of which the four-state reset run on the top's netlist took about 40. Both runs shared the
machine, so a run alone is faster.

=====================  ============  =================================================================
step                   ended (UTC)   result
=====================  ============  =================================================================
partition flow         11:02         routed, views written one corner a session
``signoff-part``       11:06         ``SIGNOFF PASS bpmd_part: 27 passed``
top flow               12:58         three routed repair rounds (3,027, 156 and 30 nets), final stage
``signoff-top``        13:24         ``SIGNOFF PASS bpmd_top: 28 passed``
ECO flow               13:50         patched RTL, gate change, round, final report
``signoff-eco``        13:56         ``SIGNOFF PASS bpmd_part_eco: 28 passed``
own checks             14:55         all passed, ``signoff: every step passed``
=====================  ============  =================================================================

The tool's own lines
====================

::

  SIGNOFF PASS bpmd_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpmd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bpmd_part_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  scan_shift: passed, 4 chains of 330 330 330 331 flops
  scan_shift: passed, 9 chains of 1820 1820 1820 1820 1820 1820 1820 1821 91 flops
  reset_xcheck: passed on part top
  reset_xcheck: passed on part
  reset_xcheck: passed on top
  ok   SLVT is 3.6% of 18947 cells, limit 35%
  ir_sum: passed, summed static drop 2.419% against the 3.0% limit
  flat_timing: setup worst slack 19.0 ps, total 0.0 ps, 0 violating endpoints (paths in build/checks/flat_timing/func_SS.rpt)
  flat_timing: hold worst slack 5.1 ps, total 0.0 ps, 0 violating endpoints (paths in build/checks/flat_timing/func_FF.rpt)
  flat_timing: setup worst slack 5715.4 ps, total 0.0 ps, 0 violating endpoints (paths in build/checks/flat_timing/shift_SS.rpt)
  flat_timing: hold worst slack 7.3 ps, total 0.0 ps, 0 violating endpoints (paths in build/checks/flat_timing/shift_FF.rpt)
  scan_shift: passed, 4 chains of 330 349 331 331 flops
  chain_count: passed, the chains hold all 1341 scan flops in use
  reset_xcheck: passed on part
  flat_timing: setup worst slack 19.0 ps, total 0.0 ps, 0 violating endpoints (paths in build/checks/flat_timing_eco/func_SS.rpt)
  flat_timing: hold worst slack 5.1 ps, total 0.0 ps, 0 violating endpoints (paths in build/checks/flat_timing_eco/func_FF.rpt)
  flat_timing: setup worst slack 5715.4 ps, total 0.0 ps, 0 violating endpoints (paths in build/checks/flat_timing_eco/shift_SS.rpt)
  flat_timing: hold worst slack 6.2 ps, total 0.0 ps, 0 violating endpoints (paths in build/checks/flat_timing_eco/shift_FF.rpt)
  signoff: every step passed
  real    263m45.933s

The top's floorplan check printed eight ``ok`` lines and no ``FAIL``; only the SLVT line is shown. ``record`` is not
applicable in a run that writes the figures. The figures that ``--record`` wrote equal those of ``runs/signoff.csv``
as committed at a324e25 in every row: the file was unchanged after the run.

Reproduction
============

The partition, the top and the ECO partition of the release run are the layouts that the earlier build of the same
flow made stage by stage (partition at 643c414, top at 3c69a17 with e0f6248's final stage, ECO by its own targets):
the final DEF and netlist of each level are byte for byte the same in that build, in the release run and in the
repeat. The GDS files differ only in their time stamps. The figures in ``closure.rst`` and ``eco-part.rst`` are
therefore the release's, and the layout pictures (``bpmd_part_6_final.png``, ``bpmd_part_6_final_routing.png``,
``bpmd_top_6_final.png``) show its layouts.

The repeat gave the same three ``SIGNOFF PASS`` lines and the same own-check lines, and ended with::

  signoff: every step passed
  real    282m10.258s

Its ``--record`` left ``runs/signoff.csv`` unchanged as well.

Figures
=======

From the sign-offs of the release run (``runs/signoff.csv``) and the own checks above.

==================================  ===============  ===============  ===============
figure                              ``bpmd_part``    ``bpmd_top``     ECO partition
==================================  ===============  ===============  ===============
setup WNS at SS                     +19.0 ps         +19.3 ps         +19.0 ps
hold WNS at SS                      +24.6 ps         +7.2 ps          +21.5 ps
hold WNS at FF                      +7.9 ps          +5.1 ps          +6.2 ps
port skew at SS (limit 46.9 ps)     18.1 ps          24.6 ps          18.9 ps
placed standard cells               21,560           18,947           22,152
power, streaming workload           64.1 mW          538.5 mW         64.6 mW
static drop                         0.432%           1.99%            0.468%
==================================  ===============  ===============  ===============

Flat timing across both levels, in both modes, extracted: setup +19.0 ps (func, SS) and +5715.4 ps (shift, SS), hold
+5.1 ps (func, FF) and +7.3 ps (shift, FF); with the ECO partition in all eight places, setup +19.0 ps, hold +5.1 ps
(func) and +6.2 ps (shift). Summed static drop 2.419% against 3%. ``signoff/pending`` is empty.

Before and after closure
========================

The first column is the state before closure: the partition of c573b1c's content and the top of 227d2c8, each
signed off on a layout built stage by stage. The second is release 1.0 (``closure.rst`` gives the causes and fixes).

=======================================  ===============  ===============
figure                                   before           release 1.0
=======================================  ===============  ===============
flat timing, hold at FF (func)           -5.5 ps          +5.1 ps
flat timing, setup at SS (func)          not recorded     +19.0 ps
partition setup at SS                    +10.0 ps         +19.0 ps
partition hold at FF                     +16.0 ps         +7.9 ps
partition hold buffers                   1,273            556
partition routed utilization             54.1%            53.1%
top setup at SS                          +48.9 ps         +19.3 ps
top hold at FF                           +2.8 ps          +5.1 ps
top port skew at SS (limit 46.9 ps)      43.3 ps          24.6 ps
top mutants caught                       26 of 30         26 of 30
one clean ``make signoff``               e49d983          a324e25
=======================================  ===============  ===============

The partition's hold at FF fell because its 20 ps margin now applies only to the registers that capture inputs. The
top's setup fell with the rebuilt tree. Its worst path at SS (sign-off's ``setup.rpt``) runs from the sequencer's
``state[1]`` to the enable of a copy of pair 2's mid-write clock gate in the input fan-out, whose clock pin the tree
reaches 578 ps after the edge at the port, against 832 ps for the band register that launches the enable. A clock
gate stands ahead of the registers that it drives, so its enable loses the 254 ps. The path at 227d2c8 was not
compared.

Layouts
=======

.. image:: bpmd_part_6_final.png
   :width: 400

The routed partition (104.058 x 117.18 um), cells and pins.

.. image:: bpmd_part_eco_6_final.png
   :width: 400

The routed ECO partition, drawn by ``make eco-image`` from the release run's database: the same outline, SRAMs and
pins. The ECO's cells are not marked.

.. image:: bpmd_top_6_final.png
   :width: 600

The routed top: the eight partitions in four mirrored pairs on either side of the spine's wiring, and the south
band with the table SRAM at the spine's base.

After the run
=============

``make handoff`` in the release clone, after the run, rebuilt no flow stage (no stage key changed) and wrote all 21
files of each level (GDS, LEF, netlist, Liberty, SPEF and clock report at SS, TT and FF, the functional and shift SDC
and their per-corner copies, the outputs' early clock-to-output) for ``bpmd_part``, ``bpmd_top`` and
``bpmd_part_eco``::

  real    9m40.121s
  EXIT 0

Compared with the files that ``doc/integration.rst`` was written from (the hand-off scripts run directly on the
same layouts), the Liberty, LEF, netlists, SDC, clock reports and early clock-to-output files are identical, the SPEF
differ only in the ``*DATE`` line and the GDS only in the library's and structures' time stamps (BGNLIB and BGNSTR
records). The ECO partition's LEF is ``MACRO bpmd_part``, ``SIZE 104.058 BY 117.18``, and its Liberty names the cell
``bpmd_part``, so it takes the frozen partition's place in the top.

The routed partition's floorplan check was not a step of ``make signoff`` at a324e25 (it is from f368ad0 on). Run on
its own on the release layout, it passed::

  ok   SLVT is 28.0% of 21527 cells
  ok   utilization 53.1% (2752.7 um2 of cells over 11955.7 um2 of core less 6768.2 um2 of SRAMs and halos), target 53.0%
  FLOORPLAN CHECK PASSED

with every other line ``ok`` (outline, layers, SRAM rows and halos, blockages, 264 spares, 198 east-edge pins, 1,345
scan flops on 4 chains of 330 to 331, supply pins). On the placed partition it passed too.

The top's own sign-off timing on the ECO partition's views (``make signoff-top-eco-views``: the ECO hand-off's LEF
and Liberty at SS, TT and FF under the names that ``signoff/bpmd_top.toml`` reads, ``--only timing``, the top's layout
as built)::

  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL bpmd_top (not signed off): 8 passed; not run: lock, design, ...

Setup +19.3 ps at SS and hold +5.1 ps at FF in the functional mode, as with the frozen views, since the top's worst
paths are its own; the shift mode's setup at SS moved from +5434.3 to +5446.4 ps. This is a partial run: the top was
not rebuilt on the ECO partition.

CI (``.ci/run`` with an empty ``HOME``) on a clean clone of a324e25, while the release run's ECO step ran beside it::

  ci: 8 passed, 0 failed
  real    13m13.834s

and on a clean clone of d2529c8, which adds these records, with the machine otherwise idle::

  ci: 8 passed, 0 failed
  real    11m13.211s

Later commits
=============

The commits after a324e25 add these records, ``make report-eco-timing``, ``make signoff-top-eco-views``,
``make eco-image`` and the routed partition's floorplan check as a step of ``make signoff``. None of them is an input of
a flow stage: in the repeat's clone, checked out at 8d59667, every stage key of the partition, the top and the ECO was
unchanged, so the stages would not rerun.

Not checked
===========

- The ECO partition against ``scripts/check_floorplan.tcl``, which holds the frozen partition to its spares and equal
  chains and fails on the ECO by design.
- The ECO's three top-level bench runs (``code_rows``, ``map_out``, ``code_row_reset``) are not in a sign-off run, since
  the top bench has sign-off's maximum of 12 runs; they passed in the bench's own runs.
- The top is not rebuilt on the ECO partition: its layout holds the frozen partition's GDS.
