====
Runs
====

Every figure is at the slow corner (SS, 0.63 V, 100 C) unless the row says otherwise. Placement runs use an ideal
clock. Area is standard-cell area without SRAMs, taps or fill. The record of each run that decided something is
named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 10 10 10 8 10 16

   * - Level
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``bpmd_part``
     - 607c354, shared ``ph_`` register
     - detailed placement
     - +12.6
     - 0
     - -2.1
     - 0 (scratch global route)
     - not run
     - 2,705
     - ``placement-partition.rst``
   * - ``bpmd_part``
     - e049656
     - detailed placement
     - +22.0
     - 0
     - not read
     - not run
     - not run
     - 2,651
     - ``placement-partition.rst``
   * - ``bpmd_top``
     - 607c354, flat synthesis
     - detailed placement
     - +212.3
     - 0
     - -2.3
     - not run
     - not run
     - 2,088
     - ``placement-top.rst``
   * - ``bpmd_top``
     - per-pair spine modules, no scan flops
     - detailed placement
     - +260.9
     - 0
     - -6.5
     - not run
     - not run
     - not read
     - ``placement-top.rst``
   * - ``bpmd_top``
     - per-pair spine modules, scan flops
     - detailed placement
     - +259.1
     - 0
     - -0.7
     - not run
     - not run
     - not read
     - this table
   * - ``bpmd_top``
     - scan chains stitched, estimated partition views
     - detailed placement
     - +236.9
     - 0
     - +2.4
     - not run
     - not run
     - not read
     - ``scan-top.rst``
   * - ``bpmd_top``
     - bus pins inside the die
     - detailed placement
     - +170.0
     - 0
     - +3.1
     - not run
     - not run
     - not read
     - ``route-top.rst``
   * - ``bpmd_top``
     - trunk, taps and padding, estimated partition views
     - clock tree
     - +143.8
     - 0
     - +3.6
     - not run
     - not run
     - not read
     - ``clock-tree-top.rst``
   * - ``bpmd_top``
     - partition pin drivers upsized
     - global route
     - +128.7
     - 0
     - -1.3
     - 0
     - not run
     - not read
     - ``route-top.rst``
   * - ``bpmd_top``
     - same, extracted
     - GDS
     - -228.1
     - -643.1
     - -19.3
     - 0
     - 0 (router)
     - 2,802
     - ``route-top.rst``
   * - ``bpmd_top``
     - routed partition views
     - clock tree, stopped by RSZ-0060
     - -102.8
     - not read
     - -97.4 before repair
     - not run
     - not run
     - not read
     - ``clock-tree-top.rst``
   * - ``bpmd_part``
     - scan chains and SRAM clock branch
     - clock tree
     - +1.9
     - 0
     - +9.9
     - not run
     - not run
     - not read
     - ``partition-scan-clock-tree.rst``
   * - ``bpmd_part``
     - first routed run
     - GDS, sign-off
     - -13.2
     - -36.7
     - +6.6
     - 0
     - 0
     - not read
     - ``partition-route.rst``
   * - ``bpmd_part``
     - repair margins, spare tie nets renamed
     - GDS, sign-off
     - +11.8
     - 0
     - +4.7
     - 0
     - 0
     - not read
     - ``partition-route.rst``
   * - ``bpmd_part``
     - M5 straps to the east edge
     - GDS, SIGNOFF PASS
     - +20.1
     - 0
     - +4.3
     - 0
     - 0
     - 2,669
     - ``partition-route.rst``
   * - ``bpmd_part``
     - c573b1c: 117.18 um outline, chains end on reset registers, cleared sums, 20 ps hold margin
     - GDS, SIGNOFF PASS
     - +10.0
     - 0
     - +16.0
     - 0
     - 0
     - 2,736
     - ``partition-route.rst``
   * - ``bpmd_top``
     - estimated views of c573b1c; chains partition first, clock groups by place, HB hold cells
     - post-route repair (stopped during its detailed route)
     - -56.9 (extracted, before repair)
     - -70.3
     - -8.3 (extracted, before repair)
     - 0
     - 0 before repair
     - not read
     - ``route-top.rst``
   * - ``bpmd_top``
     - e49d983, routed partition views, clean clone
     - GDS, SIGNOFF FAIL
     - +28.4
     - 0
     - -18.0 (SS -27.4)
     - 0
     - 0 (router); patches dropped, see record
     - 2,809
     - ``route-top.rst``, ``signoff-top.rst``
   * - ``bpmd_top``
     - 665a297, ungated SRAM leaf, extraction on a copy
     - GDS, SIGNOFF FAIL (open items only)
     - +9.2
     - 0
     - -19.4 (SS -30.4)
     - 0
     - 0
     - 2,810
     - ``route-top.rst``, ``signoff-top.rst``
   * - ``bpmd_top``
     - b2cf57c, port buffers, repair on estimated new nets, 8 threads
     - GDS, SIGNOFF FAIL (gate simulation draw, one hold path, clock slew, 3 slew pins)
     - +9.4
     - 0
     - -1.1
     - 0
     - 0
     - 2,866
     - ``route-top.rst``, ``signoff-top.rst``
   * - ``bpmd_top``
     - 8d27270, split clock leaves, second repair round, fresh clone
     - GDS, sign-off stopped before DRC
     - -12.4
     - -12.4
     - -5.1
     - 0
     - not run
     - not read
     - ``route-top.rst``
   * - ``bpmd_top``
     - e51d72c, clones renamed after routing
     - stopped in the post-route repair (DRT-0297)
     - +35.6 (first extraction)
     - 0
     - -18.2 (first extraction)
     - 0
     - not run
     - not read
     - ``route-top.rst``
   * - ``bpmd_top``
     - 94bdade, clones renamed before routing, two repair rounds
     - GDS, sign-off stopped after the timing checks (hold FF -0.66 ps)
     - +48.9
     - 0
     - -0.7
     - 0
     - not run
     - not read
     - ``route-top.rst``, ``signoff-top.rst``
   * - ``bpmd_top``
     - 227d2c8, final-stage threshold swap
     - GDS, SIGNOFF PASS (28 checks)
     - +48.9
     - 0
     - +2.8
     - 0
     - 0
     - 2,892
     - ``route-top.rst``, ``signoff-top.rst``
   * - ``bpmd_part``
     - c900e62, hold margin 10 ps with 10 ps more on input captures, clean clone
     - GDS, sign-off failed on ``slack`` alone (setup -0.3 ps)
     - -0.3
     - -0.3
     - +7.9
     - 0
     - 0
     - 2,683
     - ``closure.rst``
   * - ``bpmd_part``
     - 643c414, final-stage threshold swap for setup, clean clone
     - GDS, SIGNOFF PASS (27 checks)
     - +19.0
     - 0
     - +7.9
     - 0
     - 0
     - 2,683
     - ``closure.rst``
   * - ``bpmd_top``
     - 643c414, on the partition of 643c414, clean clone
     - GDS, sign-off failed on ``slack`` (hold FF -2.6 ps) and ``clocks`` (port skew 56.0 ps)
     - +19.3
     - 0
     - -1.2 (final report)
     - 0
     - 0
     - not read
     - ``closure.rst``
   * - ``bpmd_top``
     - 3c69a17, leaf copies, repair constraints over the extraction; final stage with e0f6248
     - GDS, SIGNOFF PASS (28 checks)
     - +19.3
     - 0
     - +5.1
     - 0
     - 0
     - 2,925
     - ``closure.rst``
   * - ``bpmd_part_eco``
     - a5556a0, code-row select ECO on the partition of 643c414
     - GDS, SIGNOFF PASS (28 checks, 29 with the record compared)
     - +19.0
     - 0
     - +6.2
     - 0
     - 0
     - 2,763
     - ``eco-part.rst``
   * - ``bpmd_part``
     - a324e25, release 1.0: one ``make signoff`` from an empty ``build/``
     - GDS, SIGNOFF PASS (27 checks)
     - +19.0
     - 0
     - +7.9
     - 0
     - 0
     - 2,683
     - ``release-1.0.rst``
   * - ``bpmd_top``
     - a324e25, release 1.0, same run
     - GDS, SIGNOFF PASS (28 checks)
     - +19.3
     - 0
     - +5.1
     - 0
     - 0
     - 2,925
     - ``release-1.0.rst``
   * - ``bpmd_part_eco``
     - a324e25, release 1.0, same run
     - GDS, SIGNOFF PASS (28 checks)
     - +19.0
     - 0
     - +6.2
     - 0
     - 0
     - 2,763
     - ``release-1.0.rst``, ``eco-part.rst``
   * - ``bpmd_top_eco``
     - feadf88, the shipped top: the top's layout with the ECO partition's GDS and views, on release 1.0's build
     - GDS, every check passed but ``record`` (no row yet)
     - +19.3
     - 0
     - +5.1
     - 0
     - 0
     - 2,925
     - ``top-eco.rst``
   * - ``bpmd_part``, ``bpmd_top``, ``bpmd_part_eco``
     - a586885, release 1.1: one ``make signoff`` from an empty ``build/``
     - GDS, SIGNOFF PASS (27, 28 and 28 checks)
     - as release 1.0
     - 0
     - as release 1.0
     - 0
     - 0
     - as release 1.0
     - ``release-1.1.rst``
   * - ``bpmd_top_eco``
     - a586885, release 1.1, same run
     - GDS, SIGNOFF PASS (29 checks)
     - +19.3
     - 0
     - +5.1
     - 0
     - 0
     - 2,925
     - ``release-1.1.rst``, ``top-eco.rst``
   * - ``bpmd_top``
     - e25d9b1, ``TOP_CLOCK_TREE=trunk`` on release 1.1's placement, M5 clock wire estimate
     - clock tree (hold cells inserted: 1,457)
     - +10.2
     - 0
     - +4.1
     - not run
     - not run
     - not read
     - ``clock-tree-trunk.rst``
   * - ``bpmd_top``
     - same, clock wires estimated as M7, setup repaired to a 25 ps margin
     - clock tree (1,291 hold cells)
     - +40.1
     - 0
     - +4.4
     - not run
     - not run
     - not read
     - ``clock-tree-trunk.rst``
   * - ``bpmd_top``
     - same
     - global route
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - ``clock-tree-trunk.rst``
   * - ``bpmd_top``
     - 84cd916, trunk tree with BUFx2 pads and no clock gate copies (variant E)
     - clock tree (1,294 hold cells)
     - +34.0
     - 0
     - +4.9
     - not run
     - not run
     - not read
     - ``clock-tree-trunk.rst``
   * - ``bpmd_top``
     - 657f58c, first release attempt of the trunk tree (twice-wide trunks on M5 to M7)
     - detailed route, stopped at 9 RECTONLY markers
     - not read
     - not read
     - not read
     - 0
     - 9 (router)
     - not read
     - ``clock-tree-trunk.rst``
   * - ``bpmd_top``, ``bpmd_top_eco``
     - bee9121, trunk tree on M6 and M7 at the default width, development build in that clone
     - GDS; sign-off 28 and 29 checks passed, ``record`` failed on the moved figures; flat timing shift FF hold -3.5 ps
     - +82.1
     - 0
     - +6.3
     - 0
     - 0 (router)
     - not read
     - ``clock-tree-trunk.rst``
   * - ``bpmd_part``, ``bpmd_part_eco``
     - 1b4d906, release 1.1.1: one ``make signoff`` from an empty ``build/``, ``TWIDDLE_BITS`` passed to the partitions
     - GDS, SIGNOFF PASS (27 and 28 checks)
     - +19.0
     - 0
     - +7.9, +6.2
     - 0
     - 0
     - as release 1.0
     - ``release-1.1.1.rst``
   * - ``bpmd_top``, ``bpmd_top_eco``
     - 1b4d906, release 1.1.1, same run; partition output hold margin at SS and FF
     - GDS, SIGNOFF PASS (28 and 29 checks); flat timing with hold at SS passes
     - +11.5
     - 0
     - +6.4
     - 0
     - 0
     - 2,952
     - ``release-1.1.1.rst``

The three release 1.0 rows reproduce the rows above them byte for byte in the final DEF and netlist, and release 1.1
reproduces release 1.0's in the same way. Release 1.1.1's partition and ECO partition reproduce them as well; its top
is a new layout.

Every top row from the stitched scan chains onward, except the routed-view rows, rests on partition views estimated
from the placed partition, so its figures are estimates. The GDS row's figures come from the kit's extraction in the final report.

The trial synthesis that chose ``TWIDDLE_BITS`` is in ``twiddle-bits.rst``. Hold at placement is read with an ideal
clock and before any hold repair, so it shows only that no path is far off.
