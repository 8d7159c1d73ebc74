# Indigobird-BPMD

Indigobird-BPMD is the BPM-MIMO Hadamard decoder of the imaging-radar SoC, in ASAP7 at 1.0667 GHz. It takes the 16
receive channels of the Doppler FFT (512 bits a cycle), rotates each code slot by its Doppler twiddle, and runs a 4-point
Walsh-Hadamard transform across the slots, giving the angle engine 64 virtual channels for every range-Doppler cell
(576 bits a cycle). Eight hardened partitions `bpmd_part`, each with eight 256x64 SRAMs, stand in four mirrored pairs
along the spine of the top `bpmd_top`, which holds the sequencer, the phase generator with its 256x32 table SRAM, and
the register port.

![Routed partition](runs/bpmd_part_routed_small.png)

The picture is the routed partition: the two SRAM rows with their pin channels, the logic band between them, and
the port strip on the east (spine) edge. It is made by `make part-image` and reduced by the Makefile rule for
`runs/bpmd_part_routed_small.png`.

## Status

The partition `bpmd_part` is signed off: `signoff run signoff/bpmd_part.toml` gives SIGNOFF PASS, 28 checks
passed, on the flow of commit 98b899c. Its database was built before two edits in that commit that leave the layout
as it is (the name of a make function and a report's pattern). One of the project's own checks misses: the routed
utilization is 45.5% against 53% (`signoff/pending`).

The top `bpmd_top` is routed to GDS on partition views estimated from the placed partition (commit 49ed0a7), and it
is not signed off. Its sign-off run ends SIGNOFF FAIL with 22 checks passed (DRC, LVS, routing, placement, gate
simulation and the bench among them), and fails on functional-mode setup of `scan_out[4..7]` (-242 ps), hold (-41 ps at
SS), slew on 252 spine pins, clock-pin slew on 30 registers, static drop (3.0% VDD, 3.8% VSS against 2.5%), and
on the partitions' rewired `scan_in[0]` pins in the equivalence checks. Every open item is listed in
`signoff/pending` with its figure. Flat timing across both levels has not run, since the top is not signed off.

The RTL is not frozen yet.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| throughput | at least 266.6 M cells/s | 266.67 M cells/s | top bench, `+test=workload` |
| latency, cell issue to last virtual channel | at most 23 cycles | 18 cycles, every partition | top bench, `+test=workload` |
| partition size | about 24,000 cells | 20,909 cells synthesized (`TWIDDLE_BITS` = 12) | `runs/twiddle-bits.rst` |
| top size | about 12,000 cells | 9,331 cells synthesized, partitions excluded | top flow |
| clk setup at SS, routed, 5% OCV | no violation | partition +20.1 ps; top -242 ps (estimate) | `runs/partition-route.rst`, `runs/route-top.rst` |
| clk hold at FF, routed | no violation | partition +4.3 ps; top -19.3 ps (estimate) | same |
| SRAM clock lead at FF | at least 70 ps | 86.7 ps | `runs/partition-route.rst` |
| partition port skew | 5% of the period | 24.9 ps against 46.9 ps | partition sign-off |
| utilization of the routed partition | 53% | 45.5% (miss) | `scripts/check_floorplan.tcl` |
| SLVT share | at most 35% at each level | partition 26.7%, top 3.5% | sign-off and `scripts/check_top_floorplan.tcl` |
| static IR drop | 0.5% partition, 2.5% top, 3% summed | partition 0.33%; top 3.0% VDD, 3.8% VSS (miss) | sign-off `ir` |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| coverage (lines, branches) | 90% | partition 100%, 100%; top 99.6%, 99.4% | sign-off `coverage` |
| mutants caught (all, control) | 85%, 70% | partition 96.7%, 75%; top 86.7%, 95% | sign-off `mutants` |
| scan shift through every chain | every chain | 4 partition chains and 9 top chains pass | `scripts/scan_shift` |
| four-state reset run | no control output unknown | RTL passes; netlists miss (`scan_out`) | `scripts/reset_xcheck` |

Figures that rest on the SRAMs' typical-only Liberty carry its 10% derate, and all top figures rest on partition
views from the placed partition, so they are estimates.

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

It runs the model test, the four-state reset run on the RTL, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition flow through placement with its scan chains and
`scripts/check_floorplan.tcl`, and `signoff run --early` on the placed partition and on the synthesized top.

`make signoff` rebuilds every level from a clean checkout to GDS, runs `signoff run` on each, and then the own
checks of `scripts/checks.mk`: scan shift, four-state reset run on the netlists, the top's floorplan, the sum of the
two levels' static drop, and flat timing across both levels.

Other targets: `make part-final` and `make part-views` (partition GDS and its views), `make top-final` (top GDS;
`PART_VIEWS=build/views` takes the routed partition's views), `make twiddle-trial` (cell counts at each twiddle
width). `build/` holds every result and can be a link to a cache folder.
