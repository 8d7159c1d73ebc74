========================================
Partition routing and sign-off
========================================

The partition was taken from placement to GDS with ``make part-final`` (8 threads), routed on M2 to M6, and judged
with ``signoff run signoff/bpmd_part.toml -j 8 --out build/signoff/bpmd_part``. Flow figures come from the final
report (``final_timing.tcl``, which reads the extracted SPEF once for each corner), sign-off figures from its
report. Three routed runs were made.

First routed run
================

Global routing had no overflow (M2 32%, M3 37%, M4 12% used) and a setup WNS of -3.2 ps at SS. Detailed routing
ended with no violation after 16.5 minutes, but lost 10 ps of setup and pushed one net past the slew limit::

  final slow: setup WNS -13.2 ps, TNS -36.7 ps, hold WNS 14.8 ps, TNS 0.0 ps
  final fast: setup WNS 184.8 ps, TNS 0.0 ps, hold WNS 6.6 ps, TNS 0.0 ps
  u_bank/place3151/A                    320.00  326.22   -6.22 (VIOLATED)

The four failing paths run from the twiddle registers of channel 1 (``sine[1]`` and its neighbours, on the ungated
branch of the tree) into the product registers behind the products clock gate. The launch clock arrives at 333 ps and
the capture clock at 283 ps at SS, so derates on the unshared part of a 300 ps tree cost this path about 20 ps that the
estimates before routing did not show.

Sign-off agreed on the slack to the picosecond (setup/func/SS -13.2 ps, 4 endpoints) and found two more faults.
Seven checks stopped in Yosys, because ``spares.tcl`` had given each spare tie cell and its net the same name::

  ERROR: Cannot add cell `\spare_tie_0' because a signal with the same name was already created

and the same clash left 33 nets without parasitics (``pin spare_tie_1:28 not found`` in the SPEF).

Fixes: the tie nets are now ``spare_low_N``, and repair keeps margins of 20 ps for setup, 10 ps for hold and 15% for
slew and capacitance (``config.mk``), so that routing has room.

Second routed run
=================

=========================  ===============  ===============
figure                     first run        second run
=========================  ===============  ===============
setup WNS after GRT (SS)   -3.2 ps          +16.1 ps
setup WNS routed (SS)      -13.2 ps         +11.8 ps
setup TNS routed (SS)      -36.7 ps         0
hold WNS routed (FF)       +6.6 ps          +4.7 ps
slew violations            2                0
hold buffers               504              482
=========================  ===============  ===============

Sign-off then passed 26 checks, timing, LVS, DRC, equivalence and structure among them, and failed two. ``record``
failed because ``runs/signoff.csv`` had no row yet. ``ir`` read 0.61% on VDD against the partition's 0.5%::

  fail drop/VDD: 0.60957 % (at most 0.5), 4.27 mV at clkbuf_3_1_0_u_ports.u_write_gate.gated_clk (102.924, 63.45)

VSS read 0.33%. The worst points sat in the last 5 um east of the core, where the clock root and its pad buffers
stand. The M5 straps started 0.3 um into the core, so the last VSS strap landed at x = 103.38 um but the VDD strap
beside it would have ended past the core edge and was left out. Every VDD cell east of x = 98.2 um was fed along its
M1 and M2 rails. The straps now start 0.1 um in (``pdn.tcl``), and the floorplan of the third run has both straps at
the east edge (VSS at 103.18 um, VDD at 103.37 um).

Third routed run
================

Global routing again had no overflow on any layer, and repair ended at +20.1 ps. Detailed routing took 14.7 minutes
and ended with no violation. Sign-off passed every check (``SIGNOFF PASS bpmd_part: 27 passed``), in a run with
``--record`` that wrote the partition's rows of ``runs/signoff.csv``. The same command without ``--record`` then
passed all 28 checks, ``record`` included.

=================================  ================  ================
figure                             second run        third run
=================================  ================  ================
setup WNS, SS (sign-off)           +11.8 ps          +20.1 ps
setup TNS, SS                      0                 0
hold WNS, SS (sign-off)            +10.1 ps          +9.4 ps
hold WNS, FF (sign-off)            +4.9 ps           +4.3 ps
setup WNS, FF (sign-off)           +185.4 ps         +190.2 ps
static drop VDD, VSS               0.61%, 0.33%      0.33%, under 0.5%
power (stream run)                 64.1 mW           64.1 mW
global-route overflow              0                 0
router and DRC markers             0, 0              0, 0
cells, cell area                   21,366, 2,671     21,317, 2,669 um2
=================================  ================  ================

The third run's clock, measured by ``final_timing.tcl`` on the extracted layout:

=======================================  ==========  ==========
figure                                   SS          FF
=======================================  ==========  ==========
mean register arrival (insertion)        294.6 ps    169.2 ps
register skew (earliest to latest)       43.1 ps     27.1 ps
SRAM clock lead over the mean            161.5 ps    86.7 ps
=======================================  ==========  ==========

Sign-off's own clock figures agree: latency 294.6 ps, skew 43.1 ps and port skew 23.0 ps at SS, clock-pin slew
25.1 ps. The final database holds 468 hold buffers: none on SRAM inputs, 267 on scan inputs and 201 on other inputs,
most of these on the ``wr_``, ``rd_`` and ``ph_`` port registers. SLVT is 26.7% of the cells.

The plan's utilization, measured by ``scripts/check_floorplan.tcl`` on the routed database, is 45.5% (2,741.5 um2 of
cells over 6,018.9 um2 of placeable core), against 53% within 2 points. The cells grew 3.5% from placement to
routing where the outline allowed 15%, so the check fails and the miss stands in ``signoff/pending``. The outline is
fixed, and no logic is added to fill it.

Views for the top
=================

``flow/bpmd_part/views.tcl`` wrote ``build/views/bpmd_part.lef``, ``bpmd_part_slow.lib`` and ``bpmd_part_fast.lib``
from the third run's routed database and SPEF, one corner in each session, from the SDC without its
``set_driving_cell`` lines. In those sessions the worst slacks read +20.1 ps setup at SS and +0.3 ps hold at FF, the
hold 4 ps under sign-off's because the clock pin is driven ideally there. These two sessions were started by hand with
the commands that ``make part-views`` runs, since the first attempt through make ran the top's writer of the same
function name (renamed since).

What was not checked
====================

The scan shift simulation through the four chains is not part of this record. The chain order it needs is written to
``reports/asap7/bpmd_part/base/scan_chains.txt`` by the flow.

Fourth run: the outline for 53%, chains that end on reset registers, cleared sums
==================================================================================

Three changes, all from the reports above and from the own checks, went into one run from synthesis:

* The outline lost 30 rows (8.1 um) of the band, from 104.058 x 125.28 um to 104.058 x 117.18 um, so that the first
  run's 2,741.5 um2 of routed cells would fill 52.9% of the placeable core (derivation in the plan's floorplan
  section).
* The four-state reset run on the signed-off netlist found ``scan_out[3]`` unknown after reset, since chain 3 ended
  on ``u_ports.write_data[63]``, which has no reset, and ``vc_data`` and the saturation count unknown in valid beats
  from the accumulator's unreset sums. ``flow/bpmd_part/scan_chains.tcl`` now ends each chain on the register cleared
  in reset that is nearest its ``scan_out`` pin, and the accumulator clears its sums in reset (its clock gate was
  already open in reset).
* Repair keeps 20 ps of hold margin in place of 10, since a block's hold reads 4 to 6 ps worse when it is timed flat
  inside the top.

The flow log's chain ends::

  Chain 0 ends on u_accumulator/sum\[125\]$_SDFF_PP0_, 2.5 um from its scan_out pin
  Chain 3 ends on u_accumulator/sum\[11\]$_SDFF_PP0_, 4.2 um from its scan_out pin

=================================  ================  ================
figure                             third run         fourth run
=================================  ================  ================
die                                104.058 x 125.28  104.058 x 117.18
cells after synthesis              20,901            21,174
setup WNS, SS (flow, RCX)          +20.1 ps          +10.0 ps
hold WNS, FF (flow, RCX)           +4.3 ps           +14.3 ps
hold buffers (scan, other)         468 (267, 201)    1,273 (1,049, 224)
SRAM clock lead, FF                86.7 ps           73.5 ps
routed cell area                   2,741.5 um2       2,805.4 um2
utilization (own check)            45.5%             54.1%
=================================  ================  ================

The extra hold margin costs 805 buffers, most of them on scan inputs between neighbouring flops; they are the main
reason that the utilization came out 1.2 points over the expected 52.9%, inside the check's 2 points. The SRAM lead
is still over 70 ps at FF. The whole run took 25 minutes on 8 threads.
