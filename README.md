# Indigobird-BPMD

Indigobird-BPMD is the BPM-MIMO Hadamard decoder of the imaging-radar SoC, in ASAP7 at 1.0667 GHz. It takes the 16
receive channels of the Doppler FFT (512 bits a cycle), rotates each code slot by its Doppler twiddle, and runs a 4-point
Walsh-Hadamard transform across the slots, giving the angle engine 64 virtual channels for every range-Doppler cell
(576 bits a cycle). Eight hardened partitions `bpmd_part`, each with eight 256x64 SRAMs, stand in four mirrored pairs
along the spine of the top `bpmd_top`, which holds the sequencer, the phase generator with its 256x32 table SRAM, and
the register port.

![Routed partition](runs/bpmd_part_routed_small.png)

The picture is the routed partition (104.058 x 117.18 um): the two SRAM rows with their pin channels, the logic band
between them, and the port strip on the east (spine) edge. It is made by `make part-image` and reduced by the
Makefile rule for `runs/bpmd_part_routed_small.png`.

## Status

Release 1.1.1 is commit 1b4d906, and the figures below come from its run (`runs/release-1.1.1.rst`). It passes
`TWIDDLE_BITS` from the top to every partition, so that one width sets both levels, times hold at SS as well as at FF in
flat timing, and gives the top's hold repair the partition outputs' margin at SS too. One
`make signoff SIGNOFF_RECORD=--record` from an empty `build/` in a clean clone of that commit built every level from
the RTL to GDS, signed each off and ran the own checks, and ended with `signoff: every step passed`:

- `bpmd_part`: `SIGNOFF PASS bpmd_part: 27 passed`.
- `bpmd_top`: `SIGNOFF PASS bpmd_top: 28 passed`, on the partition above.
- `bpmd_part_eco`, the code-row select ECO on that partition: `SIGNOFF PASS bpmd_part_eco: 28 passed`, with 56 of
  21,560 start cells moved or removed (0.26%, limit 3%) (`runs/eco-part.rst`).
- `bpmd_top_eco`, the shipped top: `SIGNOFF PASS bpmd_top_eco: 29 passed`, with the ECO's three top bench runs
  among its twelve, the ECO partition's own sign-off read by `levels`, and no top cell moved (`runs/top-eco.rst`).
- Own checks: scan shift through every chain of all four levels (the shipped top's nine with the ECO partition's
  20 new flops in each of chains 0 to 7), the four-state reset run on the RTL and on the routed netlists of every
  level, the routed partition's and the top's floorplans, the summed static drop (2.419% frozen, 2.471% shipped,
  against 3%), flat timing across both levels in both modes, setup and hold at SS and hold at FF, with the frozen
  partition, with the ECO partition and on the shipped top's sign-off output, the three top bench runs left out of
  the shipped top's sign-off, and the top bench at `TWIDDLE_BITS` = 16 on the frozen top's twelve runs and the
  shipped top's fifteen: all pass.

The partition and the ECO partition came out byte for byte as in release 1.1's flow (final DEF, netlist and database,
and the partition's views; GDS files differ in time stamps only), checked against a build of 8ec5fef on the same
machine, so their figures are unchanged. The top was built again: its synthesized netlist holds the same cells, but
its layout is new, and it carries 271 more hold cells for the SS margin. `lock` passed at all four levels in the
project's own checkout (`signoff run --only lock`); a clone outside it has no lock folder. Every view and layout is of
`TWIDDLE_BITS` = 12; at 16 only the RTL benches ran.

### The top's clock tree for release 1.2

The top has a second clock distribution, two trunks up the spine (`TOP_CLOCK_TREE=trunk`, `doc/plan.rst` Clock
structure, `runs/clock-tree-trunk.rst`): a partition trunk with one BUFx12f at each pair's pin height and a register
trunk that carries the top registers' common delay at its foot, with every clock net between buffers routed on M6
and M7. A first release attempt with it (657f58c) was stopped in its detailed route by RECTONLY markers on the
trunks' twice-wide wires; the tree now keeps the default width. At bee9121 it was built to GDS and signed off at
`bpmd_top` and `bpmd_top_eco` in a development build (the attempt's clone, whose partition, ECO partition and their
checks had passed), which is not a release run. Its figures against this job's targets:

| figure | release 1.1 | target | trunk tree, bee9121 development build | |
| --- | --- | --- | --- | --- |
| `clk` insertion at SS, top registers | 775.8 ps | at most 600 ps | 549.1 ps (sign-off `clocks`, both top levels) | met |
| `clk` at the eight partition clock pins at SS | 489 to 509 ps | at most 300 ps each | 240.0 to 257.5 ps on sign-off's SS extraction (`top-clock-path`) | met |
| top `clk` skew at SS | 84.7 ps | no worse | 70.5 ps | met |
| hold cells at the top (`scripts/hold_cells.tcl`) | 2,451: 961 `fft_data`, 944 scan hops, 546 other | at most 1,600 | 1,935: 513 `fft_data`, 875 scan hops, 547 other | missed |
| top's own power, `+test=workload` | 25.87 mW: clock network 4.74, hold cells 0.60, table SRAM 3.01, other cells 14.06, not in the cell list 3.46 | lower | 25.45 mW: clock network 4.46, hold cells 0.43, table SRAM 3.01, other cells 14.07, not in the cell list 3.46 (`top-clock-figures`) | met |
| setup at SS, hold at FF | +19.3 ps, +5.1 ps | no worse | +82.1 ps, +6.3 ps (+15.4 ps at SS) | met |

The release 1.1 column is release 1.1's run; release 1.1.1's top has 775.6 ps, 86.0 ps of skew, 2,722 hold cells,
+11.5 ps of setup and +6.4 ps of hold, and 25.93 mW of its own (`runs/release-1.1.1.rst`).

The hold-cell target is missed in this first routed attempt: the tree stage needed 1,434 and the first repair on the
extracted wires added 476, most on scan hops. What limits it and what the next attempts change is in Known
weaknesses. The release run of the trunk tree (`make signoff` from an empty `build/` in a clean clone) has not been
made, and `make signoff` at this commit still builds release 1.1's tree: the sign-offs' `record` check holds the
top levels to the figures of `runs/signoff.csv`, which only a `--record` run can renew, and the development build's
sign-offs failed it on exactly those moved figures (setup +82.1 ps recorded as +19.3, cell area 2,857.3 um2 as
2,925.4), with every other check passing: `SIGNOFF FAIL bpmd_top (not signed off): 28 passed; failed: record` and
`SIGNOFF FAIL bpmd_top_eco (not signed off): 29 passed; failed: record`. Every own check of both top levels passed
but flat timing, which fails in shift mode at FF by 3.5 ps of hold on 20 `fft_data` inputs (with the frozen and with
the ECO partition alike; release 1.1.1 passes it at +7.6 ps), so the trunk tree does not yet pass every check and is
not the default. That development build predates release 1.1.1: its RTL left the partitions at their own width, its
flat timing checked hold at FF only, and its repair gave the partition outputs the FF margin alone. The release 1.2
job starts again from release 1.1.1.

Open: `signoff/pending` is empty, and at release 1.1.1 no sign-off check or own check fails. What is weak or not
checked is listed under Known weaknesses.

The RTL is frozen from commit c573b1c, but for the partition instances' `TWIDDLE_BITS` in 1b4d906. The partition
outline of 104.058 x 117.18 um is frozen with it (`doc/plan.rst`, RTL freeze). The ECO's RTL change is
`eco/rtl.patch`, applied to a copy under `build/eco`.

## Targets and results

Figures are from the sign-offs and own checks of release 1.1.1's run at 1b4d906 (`runs/signoff.csv`,
`runs/release-1.1.1.rst`), unless the run column says otherwise. The shipped top is `bpmd_top_eco`; the frozen top's
figures stand beside it.

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput | at least 266.6 M cells/s | 266.67 M cells/s | top bench, `+test=workload` |
| latency, cell issue to last virtual channel | at most 23 cycles | 18 cycles, every partition | top bench, `+test=workload` |
| partition size | about 24,000 cells | 21,174 cells synthesized (`TWIDDLE_BITS` = 12) | partition sign-off |
| top size | about 12,000 cells | 9,322 cells synthesized, partitions excluded | top sign-off |
| clk setup at SS, routed, 5% OCV | no violation | partition +19.0 ps; top +11.5 ps; ECO partition +19.0 ps; shipped top +11.5 ps | sign-off `slack` |
| clk hold, routed | no violation at SS or FF | partition +24.6 ps (SS), +7.9 ps (FF); top and shipped top +15.1 ps (SS), +6.4 ps (FF); ECO +21.5 ps (SS), +6.2 ps (FF) | sign-off `slack` |
| SRAM clock lead at FF | at least 70 ps | 73.5 ps | partition final report, `runs/partition-route.rst` (c573b1c) |
| partition port skew | 5% of the period (46.9 ps) | 18.1 ps | partition sign-off `clocks` |
| top port skew at SS | 46.9 ps | 24.6 ps, frozen and shipped | top sign-offs `clocks` |
| clock-pin slew at TT | 60 ps | partition 26.8 ps; top and shipped top 47.1 ps | sign-off `clocks` |
| top clock insertion and skew at SS | given to integration | 775.6 ps, 86.0 ps skew, frozen and shipped | top sign-offs `clocks` |
| utilization of the routed partition | 53% within 2 points | 53.1% | `scripts/check_floorplan.tcl` on the routed partition (`make check-part-floorplan`) |
| partition outline | at most 12,194 um2 | 12,193.5 um2 | partition sign-off `goals` |
| SLVT share | at most 35% at each level | partition 28.0%, ECO 28.8%, top 3.5% | `scripts/check_floorplan.tcl`, ECO run record, `scripts/check_top_floorplan.tcl` |
| static IR drop | 0.5% partition, 2.5% top, 3% summed | partition 0.432%; ECO 0.468%; top 1.99%; shipped top 2.00%; summed 2.419%, shipped 2.471% | sign-off `ir`, `scripts/ir_sum` |
| power, streaming workload | reported | partition 64.1 mW; ECO 64.6 mW; top 538.6 mW with eight partitions; shipped top 542.8 mW with eight ECO partitions | sign-off `power` |
| DRC | no marker | none outside the rules that stock blocks break, in every window drawn: the deck runs on a sample of 10 um windows (36 of the partition's 132, 281 of a top's 1,404 a run); ten draws of the ECO partition cover about 73 windows (`runs/top-eco.rst`); release 1.1.1's shipped top passed its own draw and seeds 1 and 2 | sign-off `drc`, `--seed` draws (`runs/release-1.1.1.rst`) |
| LVS | clean | clean at all four levels | sign-off `lvs` |
| slew and capacitance | Liberty and SDC limits | all levels pass | sign-off `electrical` |
| coverage (lines, branches) | 90% at each level | 100%, 100% at each level | sign-off `coverage` |
| mutants caught (all, control) | 85%, 70% | partition 96.7%, 90%; top 86.7%, 95%; shipped top 86.7%, 95% | sign-off `mutants` |
| ECO cell movement | at most 3% of the partition's cells | 0.26% (18 moved, 38 removed) | ECO sign-off `goals` |
| ECO equivalence | final netlist to the synthesised one and to the patched RTL | `equiv`: proved at every register; `rtl`: proved at 4,401 of 4,697 compare points, the other 296 (multiplier partial-product bits) over 2,000,000 random cycles | ECO sign-off `equiv`, `rtl` |
| scan shift through every chain | every chain | partition 4 chains (330, 330, 330, 331), top 9 chains (8 of 1,820 or 1,821 on `clk`, 91 on `reg_clk`), ECO partition 4 chains (330, 349, 331, 331) holding all 1,341 scan flops, shipped top 9 chains (8 of 1,840 or 1,841, 91) holding all 14,812 scan flops in use: all pass | `scripts/scan_shift`, `make check-eco`, `make check-top-eco-scan` |
| four-state reset run | no control output unknown | RTL of both levels, routed netlists of the partition, the top, the ECO partition and the shipped top: all pass | `scripts/reset_xcheck` |
| flat timing, both levels, extracted | no violation at SS (setup, hold) or FF (hold) | setup +11.5 ps (func, SS), +5722.5 ps (shift, SS); hold +15.1 ps (func, SS), +25.3 ps (shift, SS), +6.4 ps (func, FF), +7.6 ps (shift, FF); all pass | `scripts/flat_timing.tcl` |
| flat timing with the ECO partition | no violation at SS (setup, hold) or FF (hold) | setup +11.5 ps (func, SS); hold +15.1 ps (func, SS), +21.5 ps (shift, SS), +6.2 ps (func and shift, FF); all pass, from the frozen and from the shipped top's sign-off output | `make check-eco-flat-timing`, `make check-top-eco-flat-timing` |
| decode at every twiddle width | 12 to 16 bits | top bench at W = 16: frozen top 12 runs, shipped top 15 runs, all pass; every layout is of W = 12 | `make bench-w16` |

Figures that rest on the SRAMs' typical-only Liberty carry its 10% derate and are estimates in that respect.

## Release

Release 1.1.1 is commit 1b4d906, and the figures above come from its run (`runs/release-1.1.1.rst`). The commits after
it add the release's records and two documents' sentences on `TWIDDLE_BITS`, and change no flow stage's inputs.

- `make signoff SIGNOFF_RECORD=--record` from an empty `build/` in a clean clone of 1b4d906: `signoff: every step
  passed` in 2 hours 56 minutes (`real 175m44.207s`), with `SIGNOFF PASS` at `bpmd_part` (27 checks), `bpmd_top`
  (28), `bpmd_part_eco` (28) and `bpmd_top_eco` (29) and every own check. Its `--record` rewrote ten rows of
  `runs/signoff.csv`, those of the two top levels' setup and hold slack, cell area, wire length and power, and left
  every other row unchanged.
- `make handoff` in the same clone, after the run, wrote the views of all four levels in 7 minutes 21 seconds, with no
  flow stage rebuilt (`runs/release-1.1.1.rst`, After the run).
- CI (`.ci/run` with an empty `HOME`) on a clean clone of a15c70c (1b4d906 and two document changes):
  `ci: 11 passed, 0 failed` in 16 minutes 10 seconds, beside the release run's first phase.
- Two further DRC draws of the new shipped top passed (`--seed 1` and `2`, 281 windows each, beside the sign-off's
  own draw); the partitions' layouts are release 1.0's, whose draws are in `runs/top-eco.rst`.

Release 1.1 was commit a586885 (`runs/release-1.1.rst`): the frozen partition and top, the ECO partition and the
shipped top, each signed off, with the partitions at their own default width whatever the top's.

Release 1.0 was commit a324e25 (`runs/release-1.0.rst`): the frozen partition, the frozen top and the ECO partition,
each signed off, with the shipped top not yet a level.

Releases are named by their commits. The repository holds no tags; a clone that wants them makes them with:

    git tag release-1.0 a324e25
    git tag release-1.1 a586885
    git tag release-1.1.1 1b4d906

## Known weaknesses

- The top's mutant score is at its bar (26 of 30 on the default draw). The five survivors of the two draws change
  state that no port shows within the specification (`runs/mutants-top.rst`).
- The partition's Liberty views hold the late clock-to-output only. The top's repairs add the measured difference
  as hold margin, at SS (up to 61.0 ps) and at FF (up to 30.3 ps), but the top's own sign-off still reads the views as
  written. A clock uncertainty holds at every corner, so each register behind a partition output takes the larger of
  its two margins, and FF gets more than it needs: release 1.1.1's top has 271 more hold cells than release 1.1's.
- Each post-route repair round costs a detailed route of 15 to 25 minutes on eight threads; the route stage of
  release 1.1.1's top took 92 minutes with three rounds.
- The shipped release's top (release 1.1.1) has 775.6 ps of clock insertion at SS, since every top register is padded
  to the partitions' internal latency, and 2,722 hold cells. The trunk tree brings that to 549 ps and 1,935 hold cells,
  but so far only in a development build; release 1.2's clean run of it has not been made.
- The trunk top fails flat timing in shift mode at FF: -3.5 ps of hold on 20 `fft_data` inputs, counted from
  another reference register than the top's own sign-off, whose hold passes (`runs/clock-tree-trunk.rst`).
- The trunk top misses its hold-cell target (1,935 against 1,600). The first repair on the extracted wires adds 476,
  283 of them on scan hops, since it repairs hold to a 10 ps margin at FF and the scan chains, stitched by place, hop
  between registers on different branches of the tree. Not yet tried: a smaller margin in that round, chains stitched
  within each tap's registers, and slower-threshold launch flops on scan hops in place of hold cells.
- Repair at the top's tree stage runs on placement estimates, since repair on global-route estimates stops there with
  EST-0104 (inconsistent parasitics state); the trunk tree therefore routes its clock nets between buffers on M6 and
  M7, where the two estimates agree. With the trunk tree the top's `clk` skew at FF is 68.4 ps against 58.3 ps, since
  the padding balances at SS only.
- The shipped top's sign-off takes twelve of the top bench's fifteen runs, the ECO's three among them. The other
  three (`handshake` and `together` with seed 2, `reset_write` with seed 6) run in the bench's own runs
  (`make bench-top-eco-rest`, in `make signoff` and `make ci`) and count for neither its coverage nor its mutants.
- The shipped top is the frozen top's layout: no top cell was moved for the ECO partition, and the top was not
  rebuilt around it. That rests on the ECO abstract being byte for byte the frozen one, which `make top-eco-final`
  checks. `[frozen]` compares the top's database with its own DEF, since the sign-off command refuses a start equal to
  the database, so it confirms no more than their agreement (`runs/top-eco.rst`).
- The RTL check's proof leaves 296 of the ECO partition's 4,697 compare points (bits of the rotator multipliers'
  partial products) to random cycles in the release run, 2,000,000 of them; a trial of the check alone left 139.
  Equivalence of the final netlist with the synthesised one is proved at every point.
- The ASAP7 DRC deck runs on a sample of 10 um windows in each sign-off (36 of the partition's 132, 281 of the top's
  1,404). Further draws cover more of them, not all: ten of the ECO partition (`runs/top-eco.rst`) and two of release
  1.1.1's shipped top, whose joint window count was not taken (`runs/release-1.1.1.rst`).
- The sign-off command refuses a bench that overrides a parameter, and the benches in `tb/` pass their width to
  the design. Sign-off therefore runs on copies of them with the design at its defaults (`scripts/signoff_bench`),
  which are the same benches at W = 12; the benches of `tb/` themselves run only in `make bench-w16`, at W = 16,
  and count for neither coverage nor mutants.
- Every layout, view and sign-off is of `TWIDDLE_BITS` = 12. At 16 only the RTL benches ran: no partition or top of
  another width has been synthesized through layout, and the partition's pin order (`flow/bpmd_part/pin_order.txt`)
  has not been tried with the wider `ph_` ports.
- The benches hold the RTL's assertions off until the first reset has been held for its full length; before that the
  synchronous resets have not reached every register, and sign-off's gate simulation draws the power-up values.
- Release 1.1.1's top has +11.5 ps of setup at SS (+19.3 ps in release 1.1, +48.9 ps at 227d2c8). Its worst path
  runs from `u_sequencer/state[0]` to the enable of a copy of pair 2's mid-spine write clock gate in the input
  fan-out, whose clock pin sits early on the tree, as release 1.1's did (`runs/release-1.0.rst`,
  `runs/release-1.1.1.rst`). With the trunk tree the top's setup at SS is +82.1 ps, and its worst path runs from the
  input port `fft_data[40]` through its hold cells to `u_input_fanout/beat_data[40]`.
- The ECO partition's registers see the clock 7.7 ps later at SS than the frozen partition's, though the tree is
  unchanged: the ECO's new and rerouted wires beside the clock nets add 10.7% to their wire capacitance
  (`make report-eco-timing`, `runs/eco-part.rst`). Flat timing with the ECO partition passes.
- The ECO's control registers reach the accumulators with 32.9 ps of setup at SS, where `rotated_slot` had 97.4 ps in
  the frozen partition, and transmit 0's sums fell from 104.1 to 41.5 ps: the spare flops drive their decodes through
  a chain of four buffers, and transmit 0's operands take an XOR2. The ECO's worst path is still the start's own.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table (`design_review.rst`), integration guide (`integration.rst`) |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the kit's SRAM macros and clock gate, used in every own simulation |
| `model/` | bit-exact reference model, its tests and the generator of `tests/cases/` |
| `tb/` | self-checking benches of `bpmd_part` and `bpmd_top`, at the width of `BPMD_TWIDDLE_BITS` (12 unless defined); sign-off reads copies of them that `scripts/signoff_bench` writes under `build/` |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of each level |
| `scripts/` | own checks that the sign-off command does not make |
| `eco/` | the code-row select ECO: RTL and bench patches, bench additions, the netlist change and its route |
| `designs/` | design files of the ECO partition and the shipped top, which name the patched copies under `build/eco` |
| `signoff/` | sign-off configuration of each level (`bpmd_part`, `bpmd_top`, `bpmd_part_eco`, `bpmd_top_eco`), the top levels' shared settings, locked limits, open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and the installed sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model test, the four-state reset run on the RTL, `signoff run --only
lock,design,bench,coverage,mutants` at `bpmd_part`, `bpmd_top` and the shipped top `bpmd_top_eco` (on the patched
copies of the RTL and bench), the three top bench runs that the shipped top's list of twelve leaves out
(`make bench-top-eco-rest`, `scripts/bench_runs`), the top bench at `TWIDDLE_BITS` = 16 on the frozen top's twelve
runs and the shipped top's fifteen (`make bench-w16`), the partition flow through placement with its scan chains and
`scripts/check_floorplan.tcl`, and `signoff run --early` on the placed partition and on the synthesized top.

The benches in `tb/` take the twiddle width from the macro `BPMD_TWIDDLE_BITS` (12 when it is not defined) and pass it
to the design. The sign-off command refuses a bench that overrides a parameter (its design check), and its gate and
mutant builds stop on one, so the design files name copies that `scripts/signoff_bench` writes under `build/`: the
same benches with the design at its defaults, which is W = 12, and which stop at time 0 if built at another width.
`make bench-w16` builds the benches of `tb/` themselves. `make TWIDDLE_BITS=W` (12 to 16) sets the synthesis of both
levels; `make signoff` and every layout are of 12.

`make signoff` rebuilds every level from a clean checkout to GDS, the ECO and the shipped top included, runs
`signoff run` on each, and then the own checks: scan shift, four-state reset run on the netlists, the routed
partition's and the top's floorplans, the sum of the two levels' static drop, flat timing across both levels (setup
and hold at SS, hold at FF, in each mode), the ECO
netlist's scan chains and reset run, flat timing with the ECO partition in all eight places, and for the shipped top
its nine chains, its reset run, its floorplan, its summed drop, its flat timing and the bench runs left out of its
sign-off, and the top bench at W = 16. `scripts/signoff_steps` runs the steps in five phases, with the steps that read different builds side by
side (the top's flow beside the ECO's, the sign-offs of both top levels and their checks beside each other); every
step runs even after a miss, each writes its log to `build/signoff_steps/`, and the run ends with `signoff: every step
passed` or the list of failed steps. `make signoff SIGNOFF_RECORD=--record` also writes the sign-offs' figures to
`runs/signoff.csv`, to be committed after a change that moves them.

`make handoff` writes, for each level, the GDS, LEF abstract, Liberty at SS, TT and FF (one corner a session, from an
SDC without driving cells), netlist, SPEF at each corner and the SDC of each mode into `build/handoff/<level>/`, for
`bpmd_part`, `bpmd_top`, the ECO partition `bpmd_part_eco` (`make handoff-eco`) and the shipped top `bpmd_top_eco`
(`make handoff-top-eco`). `doc/integration.rst` is the guide that goes with them.

After `make signoff` and `make handoff`, `make report-eco-timing` writes the ECO partition's timing against the
frozen one (a report with no limit), and `make signoff-top-eco-views` runs the top's sign-off timing checks on the ECO
partition's views.

Other targets: `make part-final` and `make part-views` (partition GDS, and its LEF and Liberty views, one corner a
session), `make top-final` (top GDS; `PART_VIEWS=build/views` takes the routed partition's views), `make eco-final`
(the ECO partition's GDS), `make twiddle-trial` (cell counts at each twiddle width). `build/` holds every result and
can be a link to a cache folder.
