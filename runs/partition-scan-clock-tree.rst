=====================================
Partition scan chains and clock tree
=====================================

The placed partition (``make part-cts``, 8 threads) gets its scan chains after detailed placement and its clock
tree in the CTS stage. Figures are from ``build/flow/bpmd_part/logs/asap7/bpmd_part/base/4_1_cts.log`` with
placement parasitics and clock wires estimated on M5, unless a line says otherwise.

Scan chains
===========

``flow/bpmd_part/scan_chains.tcl`` cuts the 1,321 functional flops into four groups of equal count by height, and
orders each group in strips that run west and back east, so that every chain starts and ends at the east edge beside
its pins. Each chain starts at a buffer on ``scan_in[i]`` and ends at a buffer driving ``scan_out[i]`` from the last
flop's QN. The 24 spare flops stay off the chains, with SI, SE and D tied low, so that the code-row change can take
them without cutting a chain. The order is written to ``reports/.../scan_chains.txt`` for the shift simulation.

::

  Scan chain 0: 330 flops from u_accumulator/sum\[131\]$_DFF_P_ to u_accumulator/vc_data\[6\]$_SDFF_PP0_
  Scan chain 1: 330 flops from u_accumulator/sum\[35\]$_DFF_P_ to u_accumulator/vc_data\[31\]$_SDFF_PP0_
  Scan chain 2: 330 flops from u_accumulator/vc_data\[34\]$_SDFF_PP0_ to u_accumulator/vc_data\[53\]$_SDFF_PP0_
  Scan chain 3: 331 flops from u_ports.write_data\[0\]$_DFF_P_ to u_ports.write_data\[63\]$_DFF_P_

Legalizing the eight port buffers moved cells by 0.5 um at most, and HPWL grew by 1%. ``scripts/check_floorplan.tcl``
now follows each chain from ``scan_in[i]`` to ``scan_out[i]`` through buffers and checks that every functional flop
is on exactly one chain, that no spare flop is, and that the lengths differ by one flop at most. It passes on the
placed database and was seen to fail on a copy with one SI pin moved to a new net (three failures: chain 1 ends
after 170 flops, 160 flops on no chain, lengths 330 170 330 331).

Clock tree
==========

The SRAM clock pins come off ``clk`` before the tree is built (``cts_prepare.tcl``). After the tree, a BUFx12f
beside the ``clk`` pin drives a BUFx6f in each pin channel, one for each facing pair of SRAMs
(``cts_finish.tcl``). The register tree's root is then padded with BUFx4 cells until the SRAM pins lead the mean
register arrival by 80 ps at the fast corner, which took three. Clock buffers are LVT (BUFx4, BUFx8, BUFx12f).

First run
---------

Repair after the tree ended at -49.6 ps, with 29 endpoints failing, all on ``scan_en``::

  final | 3 | 184 | 17 | 12 | 0 | +0.1% | -49.585 | -49.6 | -338.3 | 29 | u_rotator.u_products_gate.u_cell/SE

The flow had freed ``scan_en`` so that repair would see the shift paths, and re-sourcing the SDC after the tree
gave it the 562.5 ps port budget. Its buffer tree then missed the clock gates' SE pins, which the clock reaches early. The
tester changes ``scan_en`` cycles before a capture, and sign-off holds it constant in each mode, so the flow now
leaves paths from ``scan_en`` untimed (``set_false_path`` in the flow session only, not in the SDC).

After the fix
-------------

Repair then met setup with +1.9 ps. The routed database lost 15 ps from there (``runs/partition-route.rst``), so the flow now repairs
with a setup margin of 20 ps. The tree of the signed-off database, from its CTS log:

================================  ==========  ==========
figure                            slow (SS)   fast (FF)
================================  ==========  ==========
setup WNS after repair            +21.6 ps
hold WNS after repair                         +10.0 ps
mean register arrival             312.7 ps    177.8 ps
register skew (earliest, latest)  42.3 ps     23.4 ps
SRAM clock lead                   162.0 ps    82.1 ps
================================  ==========  ==========

Repair inserted 456 hold buffers at a hold margin of 10 ps, and global routing added 12. None of them sit on an SRAM
input, which is what the lead is for (the plan's finding on the lead at the fast corner). The others protect scan
inputs, where neighbouring flops hang on different gated branches, and the ``wr_``, ``rd_`` and ``ph_`` port
registers, whose minimum input delay of 15 ps counts from the mean arrival while they are clocked up to 17 ps
later.

With the platform's clock wire estimate (51 ohm/um in place of M5's 19) the first fixed run's tree reads a lead of
121.5 ps at SS and 47.2 ps at FF, since the SRAM branch runs up to 140 um from the ``clk`` pin. After routing the
lead came out at 161.5 ps and 86.7 ps, so the M5 estimate was the right one.
