=======================================
The shipped top: ``bpmd_top_eco``
=======================================

The chip is taped out with the code-row select partition (``bpmd_part_eco``) in all eight places. ``bpmd_top_eco``
signs that top off as a level of its own. Its layout is the release 1.0 top's, and nothing in it is moved or added:
the ECO keeps the partition's outline, pins, pin order and clock pin, and the ECO partition's abstract equals the
frozen partition's byte for byte. What changes is the partition's layout, timing views, RTL and bench. The frozen
levels ``bpmd_part``, ``bpmd_top`` and ``bpmd_part_eco`` stay as they are.

This record covers the level's build and the runs made on the release build's tree (the release 1.0 build, whose
final DEF and netlists are those of a324e25) while the level was written. The release 1.1 run from an empty
``build/`` is recorded in ``release-1.1.rst``.

How the level is built
======================

``make top-eco-final`` (``flow/top_eco.mk``) builds the top on the routed partition's views as ``signoff-top`` does,
copies the ECO hand-off's LEF and Liberty into ``build/top_eco/views/`` under the names that the top reads, checks
that the ECO's abstract equals the one the top was routed around, and streams the top's routed DEF with ORFS's
``do-gds`` and the ECO partition's GDS in place of the frozen one. The stage is keyed on the content of its inputs,
and took 11 to 15 seconds on a built tree.

The level's database is the top's own routed database (``files.odb``), and its GDS the one streamed here. Two other
ways were tried first and dropped:

- A byte copy of the top's database. Sign-off's ``frozen`` check refused it: ``frozen.start is the final layout
  itself``.
- The top's DEF read again with the ECO partition's LEF (and the flow's layer resistance and capacitance copied from
  the top's database). Sign-off passed every check but ``record`` on it, with the frozen top's slacks, clock figures
  and wire capacitance, but the database had lost the top's hierarchy. The hand-off written from it gave parasitics
  that the hierarchical netlist could not use: OpenSTA found no net for some 2,000 of their entries (STA-1650), and
  the mean ``clk`` arrival at SS in its clock report read 768.2 ps against the sign-off's 775.8 ps.

Since the sign-off command refuses a start file equal to the database, ``[frozen]`` compares the top's database with
the DEF that the top's final stage wrote from it. That confirms that the two agree, and no more: no cell can move
when the database is the top's own.

Sign-off configuration
======================

``signoff/bpmd_top_eco.toml`` includes the locked ``signoff/bpmd_top_eco.limits.toml`` and
``signoff/bpmd_top.common.toml``, the settings that both top levels share (SRAM macros, modes, drivers and budgets,
crossings, bump feeds, scan). It names:

- ``design = "designs/bpmd_top_eco.json"``: the RTL of both levels with ``eco/rtl.patch`` applied and the bench with
  ``eco/tb.patch`` applied (copies under ``build/eco``, ``make eco-rtl eco-bench``), and the ECO's case files.
- The ECO partition as the macro ``bpmd_part``: its LEF and its Liberty at SS, TT and FF from ``make handoff-eco``
  (one corner a session, from an SDC without driving cells), the ECO database's GDS, and
  ``report = "build/signoff/bpmd_part_eco/report.json"``, so that ``levels`` reads the ECO partition's own sign-off.
- ``[frozen]`` with outline, pins, pin order, ports, clock tree and placement.
- ``random_cycles = 2000000``, the ECO partition's bar (below).

The top bench has 15 runs with the ECO's three, and sign-off takes twelve. The twelve are the top bench's own runs
less three, and ``code_rows``, ``map_out`` and ``code_row_reset``. The three left out are

- ``+test=handshake +seed=2`` and ``+test=together +seed=2``, which repeat a run that stays in with another seed;
- ``+test=reset_write +seed=6``, whose sweep is that of ``handshake`` (each reset in each cycle of a transfer at both
  toggle parities) with writes, while ``code_row_reset`` writes CODE_ROW across each reset.

The sustained workload (``+test=workload``), which gives throughput, latency and power, stays in. The three left out
run in the bench's own runs, ``make bench-top-eco-rest`` (``scripts/bench_runs``, Verilator as the sign-off command
builds the bench), which is a step of ``make signoff`` and of ``make ci``.

Sign-off
========

``signoff run signoff/bpmd_top_eco.toml -j 6`` on the release build's tree at feadf88 (the level as released, but for
the drop sum's script), with the ECO partition's sign-off of release 1.0's run as the ``levels`` input, took 33 minutes
45 seconds beside other runs. Every check passed but ``record``, since ``runs/signoff.csv`` had no row for the level
yet; the release run writes them (``--record``)::

  PASS  frozen       6 of 6 items passed, 58 s
  PASS  rtl          6 of 6 items passed, 152 s
  PASS  equiv        6 of 6 items passed, 244 s
  PASS  bench        16 of 16 items passed, 282 s
  PASS  power        4 of 4 items passed, 300 s
  PASS  lvs          7 of 7 items passed, 343 s
  PASS  gatesim      24 of 24 items passed, 554 s
  PASS  ir           2 of 2 items passed, 558 s
  PASS  mutants      2 of 2 items passed, 1162 s
  PASS  drc          3 of 3 items passed, 2018 s
        note: the deck ran on 281 of the die's 1404 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for bpmd_top_eco: run once with --record, and commit it
  SIGNOFF FAIL bpmd_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The other 17 checks (lock, design, coverage, size, structure, crossings, placement, macros, grid, routing, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions) passed as well. Against the frozen top's sign-off
of the same build:

===================================  ==================  ==================
figure                               ``bpmd_top``        ``bpmd_top_eco``
===================================  ==================  ==================
setup at SS, hold at FF              +19.3 ps, +5.1 ps   +19.3 ps, +5.1 ps
shift-mode setup at SS               +5,434.3 ps         +5,446.4 ps
clock latency and skew at SS         775.8 ps, 84.7 ps   775.8 ps, 84.7 ps
port skew, clock-pin slew at TT      24.6 ps, 53.6 ps    24.6 ps, 53.6 ps
wire capacitance                     86.34 pF            86.34 pF
power, ``test=workload``             538.5 mW            542.8 mW
static drop, VDD and VSS             1.961%, 1.987%      1.978%, 2.004%
``all_levels_cells``                 163,722             177,282
mutants (all, control)               86.7%, 95.0%        86.7%, 95.0%
lines, branches                      100%, 100%          100%, 100%
DRC markers in the stock rules       398,269             399,292
cells moved, added, removed          (no ``[frozen]``)   0, 0, 0
===================================  ==================  ==================

The power and the drop rise with the ECO partition's 64.61 mW (64.08 mW frozen), which each of the eight places counts
(``each bpmd_part counts with the 64.61 mW of its own run``); the top's own cells take 19.4 mW in both. The shift
mode's setup, far from any limit, moves with the partition's models. The bench's workload gives 266.67 M cells/s and 18 cycles of latency, as at the frozen
top, and the five surviving mutants of the draw are in the frozen RTL's code (``mutants-top.rst``).

Own checks
==========

Run by hand on the same tree, each as ``make signoff`` runs it:

- ``make check-top-eco-scan``: ``scan_shift: passed, 9 chains of 1840 1840 1840 1840 1840 1840 1840 1841 91 flops``,
  ``scan_shift: 14812 of 14844 scan flops lie on the chains``, and ``chain_count: passed, the chains hold all 14812
  scan flops in use`` (4,084 in the top, 1,341 in each ECO partition, 32 unused spares). Chains 0 to 7 are each 20
  flops longer than the frozen top's (1,820 and 1,821).
- ``make check-top-eco-reset``: ``reset_xcheck: 14604 samples of the control outputs, 0 with an unknown bit, 2074
  valid beats``, ``reset_xcheck: passed on top``, in 20 minutes.
- ``make check-top-eco-floorplan``: every item ``ok``, with ``SLVT is 3.6% of 18947 cells, limit 35%``.
- ``make check-top-eco-ir``: ``ir_sum: passed, summed static drop 2.471% against the 3.0% limit`` (0.468% in the ECO
  partition and 2.004% in the shipped top). Its first run stopped at ``FAIL ir_sum: ... is the report of
  'bpmd_part_eco', expected bpmd_part``, since the script took only the frozen levels' names; ``--levels`` now names
  the pair.
- ``make check-top-eco-flat-timing``: setup +19.0 ps (func, SS) and +5,715.4 ps (shift, SS), hold +5.1 ps (func, FF)
  and +6.2 ps (shift, FF), 0 violating endpoints in each, ``flat_timing: passed`` four times, in 8 minutes. These are
  the figures of ``make check-eco-flat-timing``, which reads the frozen top's sign-off output with the ECO partition's,
  since the shipped top's netlist and parasitics are the frozen top's.
- ``make bench-top-eco-rest``: ``bench_runs: passed, 3 runs`` (``test=handshake,seed=2``, ``test=together,seed=2``,
  ``test=reset_write,seed=6``).
- ``make handoff-top-eco-files``: 21 files in 2 minutes 44 seconds on three threads. Against ``bpmd_top``'s hand-off
  of the same build, with the level's name replaced, the LEF, netlist, resolved SDC, clock reports and early
  clock-to-output file are identical and the SPEF differ in the date line alone. The timing models differ in the cell
  area (69,392.2 against 68,754.8 um2) and in the clock pin's minimum tree path, by under 0.2 ps.

Equivalence
===========

Two checks compare netlists with each other and with the RTL:

- ``equiv`` compares the final netlist with the synthesised one, register by register, and must prove every point.
  At the ECO partition it proved 1,341 of 1,341 registers' next states (``eco-part.rst``).
- ``rtl`` compares the final netlist with the RTL, by proof, and over random cycles where the proof is incomplete. At
  ``bpmd_part`` and ``bpmd_part_eco`` the proof leaves some bits of the rotator multipliers' partial products
  undecided: in release 1.0's run, 296 of 4,697 compare points (``ic_high``) rested on 20,000 random cycles. With
  the bar raised to 2,000,000 cycles in ``signoff/bpmd_part_eco.toml``, a trial of the check alone on the ECO
  partition (on three loaded cores, 31 minutes) left 139 of 4,697 points (``ic_low``) to the random runs, and the
  release 1.1 run left 296 (``ic_high``), as release 1.0's did. Which bits the proof leaves undecided thus varies
  between runs. At the top levels the partition is a black box, and the proof is complete.

So the ECO partition's final netlist is proved equal to its synthesised netlist, and equal to the patched RTL by proof
at 4,401 of 4,697 compare points in the release run and by 2,000,000 random cycles at the other 296.

DRC draws
=========

The kit's deck runs on a sample of 10 um windows in each sign-off (signoff draws them by a seed, favouring windows
with more wires): 36 of the ECO partition's 132 and 281 of the top's 1,404. Further draws ran with ``signoff run
CONFIG --only drc --seed N --out build/drc_seeds/LEVEL_seedN`` on the release build's tree, and
``scripts/drc_windows.py`` read the windows that each run's clips cover:

===================  =========================  =========  ========  =====================================
level                draw                       windows    result    markers in the rules stock blocks break
===================  =========================  =========  ========  =====================================
``bpmd_part_eco``    default (release 1.0 run)  36 of 132  pass      9,951
``bpmd_part_eco``    seeds 1 to 9               36 each    all pass  10,040 to 10,931
``bpmd_top_eco``     default (shipped-top run)  281 of     pass      399,292
                                                1,404
``bpmd_top_eco``     seed 1                     281        pass      403,306
``bpmd_top_eco``     seed 2                     281        pass      404,650
``bpmd_top_eco``     seed 3                     281        pass      403,787
===================  =========================  =========  ========  =====================================

``drc_windows: about 73 distinct windows over 10 runs`` for the ECO partition, and ``about 638 distinct windows over
4 runs`` for the shipped top: 55% and 45% of the dies. No drawn window had a marker outside the rules that stock
blocks break too (``drc_violations`` 0 in every run). The draws favour dense windows, so the partition's rows of
logic and SRAM pins were drawn many times and its SRAM interiors seldom; the top's draw is spread over its partitions,
spine and bands. The script printed each window's middle; those lists are not kept here. The estimate of
a window's middle is in doubt for one pair of clips in the default draw and two in seed 2 (named by the script), so
the distinct counts are approximate.

Checks seen to fail
===================

Each own check that this level added was run once on a bad input:

- ``scripts/bench_runs`` with a run ``+test=nonexistent`` beside the three good ones: ``bench_runs: FAIL
  test=nonexistent: exit code 1``, ``FAIL bench_runs: 1 of 4 runs failed`` (the bench printed ``BENCH FAIL`` for the
  unknown test).
- ``eco/flow/chain_count.py`` with the frozen partition's netlist counted eight times against the shipped top's scan
  log: ``FAIL chain_count: the chains hold 14812 flops (1840 + ... + 91), the netlist uses 14652``.
- ``make top-eco-files`` with an abstract altered by one comment line in place of the routed partition's
  (``PART_VIEW_DIR``): ``FAIL top-eco-final: the ECO partition's abstract differs from the one that the top was
  routed around``, before anything was written.
- ``scripts/signoff_steps`` with a step that has no rule: ``== no-such-step: FAILED``, ``signoff: failed:
  no-such-step``, exit 1, while the step beside it passed.
- ``scripts/drc_windows.py`` on a sign-off folder without a drc check: ``FAIL drc_windows: ... has no drc check``.

Not run or open
===============

- The three bench runs left out of sign-off count for neither its coverage nor its mutants; they pass in
  ``make bench-top-eco-rest``.
- ``[frozen]`` confirms only that the top's database and its DEF agree; the layout is the top's own.
- DRC has seen about 55% of the ECO partition's windows and 45% of the top's; the rest have not been checked.
- The RTL check leaves 296 compare points of the ECO partition (139 in a trial) to random cycles.
- No top-level repair was needed or made, so there is no count of moved or added cells beyond sign-off's zeros.
- The shipped top's power with a workload other than ``test=workload`` was not measured, nor the current of each bump.
