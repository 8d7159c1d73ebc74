# Indigobird-BPMD

Indigobird-BPMD is the BPM-MIMO Hadamard decoder of the imaging-radar SoC, in ASAP7 at 1.0667 GHz. It takes the 16
receive channels of the Doppler FFT (512 bits a cycle), rotates each code slot by its Doppler twiddle, and runs a 4-point
Walsh-Hadamard transform across the slots, giving the angle engine 64 virtual channels for every range-Doppler cell
(576 bits a cycle). Eight hardened partitions `bpmd_part`, each with eight 256x64 SRAMs, stand in four mirrored pairs
along the spine of the top `bpmd_top`, which holds the sequencer, the phase generator with its 256x32 table SRAM, and
the register port.

![Placed partition](runs/bpmd_part_3_place.png)

The picture is the partition after detailed placement: the two SRAM rows with their pin channels, the logic band
between them, and the port strip on the east (spine) edge.

## Status

Both levels are built at full size and placed at the real clock. Nothing is signed off yet: clock trees,
routing, GDS and the full sign-off runs are the next work, and every figure below that rests on placement uses an
ideal clock. The figures come from commit e049656 (partition) and the commit that adds this README (top).

| item | state |
| --- | --- |
| specification, interface, review table | `doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst` |
| RTL of both levels, `TWIDDLE_BITS` = 12 | done; benches pass, coverage and mutants pass |
| partition through detailed placement | WNS +22.0 ps at SS, TNS 0 |
| top through detailed placement, partitions as estimated views | WNS +259.1 ps at SS, TNS 0 |
| scan chains, clock trees, routing, GDS, abstracts from the routed partition | not done |
| `signoff run` in full at either level | not run |
| flat timing, scan-shift simulation, four-state reset run, IR sum, own target checks | not written |

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput | at least 266.6 M cells/s | 266.67 M cells/s | top bench, `+test=workload` |
| latency, cell issue to last virtual channel | at most 23 cycles | 18 cycles, every partition | top bench, `+test=workload` |
| partition size | about 24,000 cells | 20,909 cells synthesized (`TWIDDLE_BITS` = 12) | `runs/twiddle-bits.rst`, partition flow |
| top size | about 12,000 cells | 9,331 cells synthesized, partitions excluded | top flow |
| clk setup at SS, placed | within 5% (-47 ps) before the tree | partition +22.0 ps, top +259.1 ps | `runs/runs.rst` |
| clk setup and hold at SS and FF, routed, 5% OCV | no violation | not measured | |
| utilization of the routed partition | 53% | 44.0% at placement, about 52% expected routed | `runs/placement-partition.rst` |
| SLVT share | at most 35% at each level | partition 26.8%, top 3.7% (placed) | partition and top flows |
| static IR drop | at most 0.5% partition, 2.5% top, 3% summed | not measured | |
| coverage (lines, branches) | 90% | partition 100%, 100%; top 99.6%, 99.4% | `signoff run --only coverage` |
| mutants caught (all, control) | 85%, 70% | partition 96.7%, 75%; top 86.7%, 95% | `signoff run --only mutants` |

The partition's figures rest on the SRAMs' typical-only Liberty with a 10% derate, and the top's on partition views
written from the placed (not routed) partition, so both are estimates.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the kit's SRAM macros and clock gate, used in every own simulation |
| `model/` | bit-exact reference model, its tests and the generator of `tests/cases/` |
| `tb/` | self-checking benches of `bpmd_part` and `bpmd_top` |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of each level |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and the installed sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow
through placement with `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed partition and on the
synthesized top.

Other targets: `make part-place`, `make top-place` (through placement), `make twiddle-trial` (cell counts at each
twiddle width). `build/` holds every result and can be a link to a cache folder.
