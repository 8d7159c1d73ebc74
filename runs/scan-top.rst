=====================
Top scan chains
=====================

The top's 4,084 flops were swapped for scan flops at the floorplan, with their scan inputs tied low. This run
stitched them after detailed placement with ``flow/bpmd_top/scan_chains.tcl`` and released ``scan_en`` for repair.
The partition views are the estimates written from the placed partition snapshot (``build/partsnap``).

Chains
======

The clk flops are cut into a west and an east half of equal count, and each half into four bands from the south.
Band q of the west half goes ahead of partition 2q and band q of the east half ahead of partition 2q+1, so every
chain climbs from its ``scan_in`` pin toward its partition's scan pins. Within a band the flops are ordered in 5.4 um
strips, east along one and west along the next. The partition's four chains were already joined in order by the
top's wiring. The reg_clk flops form chain 8 between a buffer at each of its pins.

=======  ====================================================  ===========  ==========================
chain    path                                                  top flops    length with the partition
=======  ====================================================  ===========  ==========================
0 to 6   ``scan_in[i]``, top clk flops, ``u_part<i>`` chains   499          1,820
7        ``scan_in[7]``, top clk flops, ``u_part7`` chains     500          1,821
8        ``scan_in[8]``, reg_clk flops, ``scan_out[8]``        91           91
=======  ====================================================  ===========  ==========================

The partition lengths (330, 330, 330 and 331 flops) are those of the partition's own chain report at the time of
this run. No chain mixes the clocks: the script traces every flop's clock pin back through buffers and clock gates
to ``clk`` or ``reg_clk`` and stops on anything else. Chain 8 ends on ``u_reg_port/reg_rdata[19]``. The script moves
a synchronizer's ``first_stage`` off the end of the chain if the order puts one there. The six first stages sit
inside chains, where their output also reaches the next flop's scan input, which the functional mode holds off.

No lockup latch was added. Every clk chain runs on one clock whose branches the tree balances to within the skew
reported in ``clock-tree-top.rst``, and hold repair after the tree (with ``scan_en`` free) buffered the short scan
hops: 679 of the 3,071 hold buffers sit on scan inputs. The hop from the last top flop into a partition's
``scan_in[0]`` is not timed at the top, because the partition view carries no arcs for its scan pins. The
partition's own budget for that pin (15 ps minimum input delay from its mean clock arrival) covers it while the
top's tap and the partition's port registers stay balanced.

Timing at placement
===================

Placement repair then buffered the released ``scan_en`` net and the long scan wires::

  [INFO RSZ-0034] Found 49 slew violations.
  [INFO RSZ-0038] Inserted 247 buffers in 49 nets.
  worst slack max 236.92
  worst slack min 2.38

=====================  =================  ==============================
figure (SS, placed)    before stitching   after stitching, pins inside
=====================  =================  ==============================
WNS                    +259.1 ps          +170.0 ps
TNS                    0                  0
hold (FF, ideal)       -0.7 ps            +3.1 ps
=====================  =================  ==============================

The second column comes from the placement after the pin spans were pulled inside the die (see
``route-top.rst``). Its worst path is ``ang_data[5]``, whose output register sits far from its pin.

Shift simulation
================

``scripts/scan_shift`` on the routed top's netlist (``6_final.v``) with the routed partition's netlist traced and
shifted every chain::

  scan_shift: 14652 of 14844 scan flops lie on the chains
  scan_shift: chain 7 passed: 65 bits arrived at scan_out[7] after 1821 cycles, inverted
  scan_shift: chain 8 passed: 65 bits arrived at scan_out[8] after 91 cycles, inverted
  scan_shift: passed, 9 chains of 1820 1820 1820 1820 1820 1820 1820 1821 91 flops

The 192 flops off the chains are the partitions' spare flops, 24 in each.

Chain order: partition first, then the spine down to the band
=============================================================

The first order put each chain's top flops ahead of its partition, so the stitching rewired ``u_partN/scan_in[0]``
away from ``scan_in[N]``, where the RTL connects them. Sign-off's equivalence and RTL checks then failed on those
eight pins, since ``[[inserted]]`` names only ports, and each chain's last flop sat in a far partition, 450 um from
its ``scan_out`` pin, which missed the functional output budget by 242 ps.

``flow/bpmd_top/scan_chains.tcl`` now keeps the RTL's entry: ``scan_in[N]`` enters partition N, whose four chains
the top's wiring joins, and the top's flops follow ``u_partN/scan_out[3]``, ordered from the pair's end of the spine
down toward the band. Each chain ends on the register cleared in reset nearest its ``scan_out`` pin, and a buffer
beside that register drives the pin's net; the port buffer that placement had put on the old path is brought to the
pin. The reg_clk chain ends on ``u_reg_port/pending``, also cleared in reset. From the placement log::

  Scan chain 0: u_part0, then 499 top flops from u_input_fanout/beat_data\[131\]$_DFF_P_ to u_output_gather/ang_valid$_SDFF_PP0_
  Scan chain 7: u_part7, then 500 top flops from u_output_gather/g_pair\[3\].tap_data\[88\]$_DFF_P_ to u_link_master/done$_SDFF_PP0_
  Scan chain 8: 91 reg_clk flops from u_reset.u_core_to_port.first_stage$_DFF_P_ to u_reg_port/pending$_SDFFE_PP0P_

The first flow run with this order still failed setup from ``scan_in[6]`` and ``scan_in[7]`` to their partitions
in the functional mode (-84.3 ps after the tree, -55.2 ps at global route): the pin now drives some 450 um of spine
into the partition's own 375 ps input budget, a path that only shift mode uses. The functional SDC therefore holds
``scan_in`` low, as the SoC's test controller does outside shift, with that reason beside the case analysis; the flow
still times those pins for hold, as shift mode does.
