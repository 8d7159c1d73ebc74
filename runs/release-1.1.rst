============================================================
Release 1.1: the shipped top in one clean ``make signoff``
============================================================

Release 1.1 is commit a586885, tagged ``release-1.1``. It adds the level ``bpmd_top_eco``, the top as taped out with
the code-row select partition in all eight places (``top-eco.rst``). Its run is one ``make signoff
SIGNOFF_RECORD=--record`` from an empty ``build/`` in a clean clone of that commit: every level built from the RTL to
GDS, the ECO partition and the shipped top included, each of the four signed off, and the own checks run. Nothing was
built or kept from an earlier run.

How the run was made
====================

The clone ran ``make signoff SIGNOFF_RECORD=--record`` from 22:51 UTC on 2026-12-26 and ended at 02:31 on 2026-12-27,
``real 220m3.175s``. ``scripts/signoff_steps`` ran five phases, the groups of a phase side by side. Other work shared
the machine for parts of the run: CI on the same commit during phase 2, and DRC draws of the shipped top during phases
2 and 3 at the lowest priority. The lock was compared in the project's own checkout (``signoff run --only lock``
passed at all four levels); a clone outside it has no lock folder, so ``lock`` is not applicable there. A first start
of the same command at feadf88 was stopped in its second phase, before any failure, when the drop sum of the shipped
top was found to stop on the reports' level names; a586885 mends that (``top-eco.rst``).

======================================  ==============  =========  =================================================
step                                    phase, start    time       result
======================================  ==============  =========  =================================================
``signoff-part``                        1, 22:51        34m48s     ``SIGNOFF PASS bpmd_part: 27 passed``
``top-build``                           2, 23:26        135m57s    top flow to GDS on the routed partition's views
``signoff-eco``, then ``check-eco``     2               77m18s,    ``SIGNOFF PASS bpmd_part_eco: 28 passed``; chains
                                                        1m58s      and reset run pass
partition checks                        2               2m         floorplan, reset (RTL, netlist), scan: all pass
``top-eco-final``                       3, 01:42        3m29s      ECO hand-off, shipped top streamed
``signoff-top-run``                     4, 01:45        35m57s     ``SIGNOFF PASS bpmd_top: 28 passed``
``signoff-top-eco-run``                 4               37m01s     ``SIGNOFF PASS bpmd_top_eco: 29 passed``
top reset runs, frozen and shipped      4               29m26s,    both pass
                                                        29m31s
scan, floorplans, left-out bench runs   4               38m        all pass
drop sums, three flat timings           5, 02:23        7m40s      all pass; ``signoff: every step passed``
======================================  ==============  =========  =================================================

The ECO partition's sign-off took 77 minutes, against 6 in release 1.0, since its RTL check now runs 2,000,000 random
cycles where the proof is incomplete; it ran beside the top's flow, which set the phase's length.

The tool's own lines
====================

::

  SIGNOFF PASS bpmd_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bpmd_part_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
          note: not a full proof: 296 of 4697 compare points rest on 2000000 random cycles (u_rotator.g_channel[0].u_multiplier.ic_high[10], ...)
  scan_shift: passed, 4 chains of 330 349 331 331 flops
  chain_count: passed, the chains hold all 1341 scan flops in use
  reset_xcheck: passed on part
  ok   SLVT is 28.0% of 21527 cells
  ok   utilization 53.1% (2752.7 um2 of cells over 11955.7 um2 of core less 6768.2 um2 of SRAMs and halos), target 53.0%
  reset_xcheck: passed on part top
  reset_xcheck: passed on part
  scan_shift: passed, 4 chains of 330 330 330 331 flops
  SIGNOFF PASS bpmd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS bpmd_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  reset_xcheck: passed on top
  reset_xcheck: passed on top
  scan_shift: passed, 9 chains of 1820 1820 1820 1820 1820 1820 1820 1821 91 flops
  ok   SLVT is 3.6% of 18947 cells, limit 35%
  scan_shift: passed, 9 chains of 1840 1840 1840 1840 1840 1840 1840 1841 91 flops
  chain_count: passed, the chains hold all 14812 scan flops in use
  ok   SLVT is 3.6% of 18947 cells, limit 35%
  bench_runs: passed, 3 runs
  ir_sum: passed, summed static drop 2.419% against the 3.0% limit
  ir_sum: passed, summed static drop 2.471% against the 3.0% limit
  flat_timing: setup worst slack 19.0 ps, ... (build/checks/flat_timing/func_SS.rpt)
  flat_timing: hold worst slack 5.1 ps, ... (build/checks/flat_timing/func_FF.rpt)
  flat_timing: setup worst slack 5715.4 ps, ... (build/checks/flat_timing/shift_SS.rpt)
  flat_timing: hold worst slack 7.3 ps, ... (build/checks/flat_timing/shift_FF.rpt)
  flat_timing: setup worst slack 19.0 ps, ... (build/checks/flat_timing_eco/func_SS.rpt)
  flat_timing: hold worst slack 5.1 ps, ... (build/checks/flat_timing_eco/func_FF.rpt)
  flat_timing: setup worst slack 5715.4 ps, ... (build/checks/flat_timing_eco/shift_SS.rpt)
  flat_timing: hold worst slack 6.2 ps, ... (build/checks/flat_timing_eco/shift_FF.rpt)
  flat_timing: setup worst slack 19.0 ps, ... (build/checks/flat_timing_top_eco/func_SS.rpt)
  flat_timing: hold worst slack 5.1 ps, ... (build/checks/flat_timing_top_eco/func_FF.rpt)
  flat_timing: setup worst slack 5715.4 ps, ... (build/checks/flat_timing_top_eco/shift_SS.rpt)
  flat_timing: hold worst slack 6.2 ps, ... (build/checks/flat_timing_top_eco/shift_FF.rpt)
  signoff: every step passed
  real    220m3.175s

Each flat-timing line reads ``total 0.0 ps, 0 violating endpoints``, shortened here, and each is followed by
``flat_timing: passed``. The floorplan checks printed only ``ok`` lines; the lines shown are those of the SLVT share
and the partition's utilization. ``record`` is not applicable in a run that writes the figures.

Figures before and after
========================

The final DEF and netlist of ``bpmd_part``, ``bpmd_top`` and ``bpmd_part_eco`` are byte for byte those of release
1.0's run, and the routed partition's views that the top was built on are identical as well. Their GDS files, and the
shipped top's against the one streamed on release 1.0's build, differ in BGNLIB and BGNSTR records only, the time
stamps. So every figure of the frozen levels is release 1.0's (``release-1.0.rst``), and the shipped top's are those
of ``top-eco.rst``. The ``--record`` added 15 rows for ``bpmd_top_eco`` to ``runs/signoff.csv`` and left every other
row unchanged; the rows are committed with this record.

===================================  ================  ================
figure                               ``bpmd_top``      ``bpmd_top_eco``
===================================  ================  ================
setup WNS at SS                      +19.3 ps          +19.3 ps
hold WNS at FF                       +5.1 ps           +5.1 ps
power, ``test=workload``             538.5 mW          542.8 mW
static drop, worst rail              1.99%             2.00%
summed with the partition's drop     2.419%            2.471%
scan chains 0 to 7                   1,820 or 1,821    1,840 or 1,841
sign-off checks passed               28                29
===================================  ================  ================

What was not checked
====================

- The DRC deck ran on 36 of the ECO partition's 132 windows and 281 of each top's 1,404 in this run; the further
  draws in ``top-eco.rst`` cover about 73 and 638.
- The ECO partition's RTL check left 296 of 4,697 compare points to 2,000,000 random cycles.
- The three top bench runs outside the shipped top's sign-off passed in ``bench-top-eco-rest``; they count for neither
  its coverage nor its mutants.
- The layout pictures were not drawn again; the layouts are release 1.0's.
- The lock was compared in the project's checkout, not in the clone.

After the run
=============

CI (``.ci/run`` with an empty ``HOME``) on a clean clone of a586885, during the run's second phase::

  ci: 10 passed, 0 failed
  real    22m23.977s

``make handoff`` in the same clone, after the run, took ``real 9m14.357s`` and rebuilt no flow stage. It wrote 21 files
each for ``bpmd_part``, ``bpmd_top`` and ``bpmd_top_eco``; the ECO partition's were already up to date, written in the
run's third phase for the shipped top's views. The shipped top's LEF, Liberty at SS, netlist and SS clock report are
byte for byte those that ``doc/integration.rst`` was written from (``top-eco.rst``).
