=================
Integration guide
=================

``bpmd_top`` is one hard block of 258.228 x 539 um. It holds the spine logic, the phase table SRAM and eight placed
copies of the partition ``bpmd_part`` (104.058 x 117.18 um), four on each side of the spine. The FFT input bus, the
angle-engine output bus, ``clk``, the resets and the scan pins sit on the south edge, and the register port on the east
edge beside the south band. Signals use M2 to M7, and M8 and M9 carry power only. You feed VDD and VSS through
micro-bumps on the M9 straps.

The tape-out top is ``bpmd_top_eco``: the same top layout with the code-row select partition (``bpmd_part_eco``) in
all eight places. The ECO keeps the partition's outline, pins, pin order and clock pin, and its abstract equals the
frozen partition's byte for byte, so the top's floorplan, pins, clock tree and routing are those of ``bpmd_top``; its
GDS holds the ECO partition's layout, its timing models read the ECO partition's, and its RTL and bench are the
patched ones. Integrate the files in ``build/handoff/bpmd_top_eco/``. The frozen top's figures stay below beside the
shipped top's, for comparison.

The ports, registers and link frame are specified in the interface document, and the pipeline, resets and floorplan in
the design specification. This guide gives what you need to place the block in the SoC, balance its clock, feed its
power and time it. Every figure names the run that made it. The partition was built from an empty ``build/`` at
643c414 and passed sign-off. The top took its synthesis, floorplan and placement from the same build, and its tree,
routing and final stage were rebuilt at 3c69a17 with the final hold swap of e0f6248. It passed sign-off and is named
the 3c69a17 build below (``runs/closure.rst``). The code-row select ECO was applied to the 643c414 partition in the ECO
run (``runs/eco-part.rst``), and the ECO partition's figures come from its ``bpmd_part_eco`` sign-off. Release 1.0
(a324e25) rebuilt all three levels from an empty ``build/`` in one ``make signoff``, and its final DEF and netlists are
byte for byte those of these builds (``runs/release-1.0.rst``), so every figure below is also the release's. The
shipped top's figures come from its ``bpmd_top_eco`` sign-off and own checks on that build (``runs/top-eco.rst``),
named the shipped-top run below. Release 1.1.1 (1b4d906) built every level again with ``TWIDDLE_BITS`` passed to the
partitions and the top's hold margin behind the partition outputs taken at SS too: its partition and ECO partition
are byte for byte those above, and its top is a new layout of the same netlist cells with 271 more hold cells
(``runs/release-1.1.1.rst``). Its top's clock figures are named 1b4d906 below; the top's other figures are of the
builds named with them.

Hand-off views
==============

``make handoff`` first brings the partition and the top up to date (``part-final``, ``part-views``, and ``top-final``
on the routed partition's views), then writes the views of each level into ``build/handoff/<level>/``. It includes
``make handoff-eco``, which builds the ECO partition first (``eco-final``) and writes its views into
``build/handoff/bpmd_part_eco/``, and ``make handoff-top-eco``, which streams the shipped top (``top-eco-final``) and
writes its views into ``build/handoff/bpmd_top_eco/``. The shipped top's LEF, netlist, parasitics and resolved SDC
come from the top's own database and equal ``bpmd_top``'s but for the level's name; its GDS holds the ECO partition,
and its timing models are written with the ECO partition's models of the same corner. Every session runs on 4 threads and leaves its log in the level's ``logs/`` folder. A
level's files appear only when all of them have been written and none is empty. Otherwise the target fails and leaves
what it wrote in ``build/handoff/<level>.partial/``.

Every view is of ``TWIDDLE_BITS`` = 12, the width that ``make signoff`` builds and signs off. The RTL takes 12 to 16,
and make's ``TWIDDLE_BITS`` sets the synthesis of both levels, since the top passes its width to every partition. The
top bench passes at 16 on the frozen and on the shipped top (``make bench-w16``), but no layout of another width has
been built or signed off.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``<level>.gds``
     - Final layout. The top's GDS holds the partition's layout as well.
   * - ``<level>.v``
     - Final netlist. The top's netlist instantiates ``bpmd_part`` as a black box, whose netlist is ``bpmd_part.v``.
   * - ``<level>.lef``
     - Abstract with the signal pins, the VDD and VSS pins (M6 straps in the partition, M9 straps in the top) and
       obstructions over every layer.
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
   * - ``<level>_FF_output_early.tsv``
     - Earliest clock-to-output of each output at FF, in ps after the edge at its clock pin, since a timing model holds
       the late arc only.
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - Extracted parasitics of the level's own nets.
   * - ``<level>_SS.clocks.txt``, ``<level>_TT.clocks.txt``, ``<level>_FF.clocks.txt``
     - Mean, earliest and latest register clock arrival of each clock in the functional mode.
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - Each mode's constraints as ``constraints/`` holds them.
   * - ``<level>.func.SS.sdc`` and the other five
     - The same constraints resolved on the layout at each corner, in ps and fF.

Each timing model is written by OpenROAD's ``write_timing_model`` in a session that has only that corner's libraries
loaded, so that the fast model keeps its own clock-to-output. It comes from a copy of the functional SDC without its
``set_driving_cell`` lines, because the model would otherwise count the clock port's driving cell into every arc. The
top's sessions read the routed partition's view of the same corner. For the 643c414 partition the hand-off's models,
LEF and early clock-to-output file equal the views in ``build/views/`` that the 3c69a17 top was built and signed off
with, apart from the library name. The ECO partition's files take the cell name from its database (``bpmd_part`` for
an ECO of this partition), so they replace the frozen partition's files one for one.

The SPEF files are extracted by OpenROAD from the final database with the kit's ``rcx_patterns.rules``, which holds
one process corner, so the three files of a level carry one extraction (the RC values of the sign-off's own) and the
corner lives in the Liberty.

Sign-off reads only the SDC files in ``constraints/`` for its modes (``[[mode]]`` in ``signoff/*.toml``). They count
the port budgets from the mean clock arrival through ``at_mean_arrival``, a procedure of the installed sign-off. Each
resolved SDC names the register that this procedure picks at its corner as the ``-reference_pin`` of the port delays,
and needs no helper. The register differs between corners. At 3c69a17 the top's functional mode counts ``clk`` from
``u_input_fanout/g_pair[1].u_feed/mid_write_data[8]`` at SS and from ``u_output_gather/g_pair[0].tap_data[119]`` at
FF, the registers that its sign-off picked. Read into OpenSTA with the final netlists, the SPEF and the partition's
models, the resolved functional SDCs give the sign-off's slacks to within 0.01 ps:

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Level
     - Setup at SS
     - Hold at FF
     - Run
   * - ``bpmd_top_eco``
     - +19.3 ps
     - +5.1 ps
     - shipped-top run, sign-off
   * - ``bpmd_top``
     - +19.3 ps
     - +5.1 ps
     - 3c69a17, sign-off and readback
   * - ``bpmd_part``
     - +19.0 ps
     - +7.9 ps
     - 643c414, sign-off and readback
   * - ``bpmd_part_eco``
     - +19.0 ps
     - +6.2 ps
     - ECO run, sign-off and readback

The shipped top's slacks equal the frozen top's: its worst paths are the top's own, and the ECO partition's models
differ from the frozen partition's only inside the partition.

For flat timing you read both netlists, the top's SPEF, and the partition's SPEF under each of ``u_part0`` to
``u_part7``, as ``scripts/flat_timing.tcl`` does. ``make check-flat-timing`` does this with the 643c414 partition,
``make check-eco-flat-timing`` with the ECO partition in all eight places, and ``make check-top-eco-flat-timing`` with
the shipped top's sign-off output and the ECO partition's. All passed on the 3c69a17 top with no violating endpoint,
and the last two gave the same figures, since the shipped top's netlist and parasitics are the frozen top's:

.. list-table::
   :header-rows: 1
   :widths: 20 10 16 16 38

   * - Partition
     - Mode
     - Setup at SS
     - Hold at FF
     - Run
   * - ``bpmd_part``
     - func
     - +19.0 ps
     - +5.1 ps
     - 643c414 and 3c69a17, flat timing
   * - ``bpmd_part``
     - shift
     - +5,715.4 ps
     - +7.3 ps
     - 643c414 and 3c69a17, flat timing
   * - ``bpmd_part_eco``
     - func
     - +19.0 ps
     - +5.1 ps
     - ECO run and 3c69a17, flat timing
   * - ``bpmd_part_eco``
     - shift
     - +5,715.4 ps
     - +6.2 ps
     - ECO run and 3c69a17, flat timing

Clocks
======

``clk`` runs at 1.0667 GHz (0.9375 ns) in the functional mode, and ``reg_clk`` at 250 MHz, asynchronous to it. In
shift mode the tester drives both pins at 10 ns. Every port budget of the top counts from the mean clock arrival at
the top's own registers. Your registers that drive ``fft_`` and capture ``ang_`` should therefore see the edge when the
top's registers do, the mean arrival after the edge at the top's ``clk`` pin. The partitions' registers are left out
of the mean, since the top's tree is padded so that they arrive with the top's registers. You can stop ``reg_clk`` while
no request is pending and neither reset is low.

.. list-table::
   :header-rows: 1
   :widths: 12 11 8 14 22 9 24

   * - Level
     - Clock
     - Corner
     - Mean arrival
     - Earliest to latest
     - Skew
     - Run
   * - ``bpmd_top``
     - ``clk``
     - SS
     - 775.6 ps
     - 722.7 to 808.7 ps
     - 86.0 ps
     - 1b4d906, sign-off and clock report
   * - ``bpmd_top``
     - ``clk``
     - FF
     - 460.6 ps
     - 435.4 to 493.7 ps
     - 58.2 ps
     - 1b4d906, clock report
   * - ``bpmd_top``
     - ``reg_clk``
     - SS
     - 72.0 ps
     - 71.2 to 72.9 ps
     - 1.7 ps
     - 1b4d906, clock report
   * - ``bpmd_top``
     - ``reg_clk``
     - FF
     - 42.5 ps
     - 41.9 to 43.5 ps
     - 1.6 ps
     - 1b4d906, clock report
   * - ``bpmd_part``
     - ``clk``
     - SS
     - 295.4 ps
     - 277.2 to 322.5 ps
     - 45.2 ps
     - 643c414, sign-off and clock report
   * - ``bpmd_part``
     - ``clk``
     - FF
     - 169.4 ps
     - 160.1 to 185.9 ps
     - 25.8 ps
     - 643c414, clock report
   * - ``bpmd_part_eco``
     - ``clk``
     - SS
     - 303.1 ps
     - 284.2 to 327.0 ps
     - 42.9 ps
     - ECO run, sign-off and clock report
   * - ``bpmd_part_eco``
     - ``clk``
     - FF
     - 173.1 ps
     - 163.6 to 187.9 ps
     - 24.3 ps
     - ECO run, clock report

The shipped top ``bpmd_top_eco`` has the frozen top's tree and layout, and its clock report and sign-off ``clocks``
figures equal ``bpmd_top``'s above (shipped-top run): the top's mean arrival counts the top's own registers, and the
ECO partitions' later edge is inside them. The clock report is ``<level>_<corner>.clocks.txt`` of the hand-off,
measured on the layouts of the runs named, and holds the TT figures too. The mean and skew of ``clk`` at SS are also the sign-off's at every level. The partition's
figures count from its own ``clk`` pin and are already part of the top's. The ECO partition keeps the frozen clock
tree, which its sign-off compares (``frozen``, no change), but its registers see the edge 7.7 ps later at SS and
3.8 ps later at FF than those of the 643c414 partition. The ECO's new and rerouted signal wires run beside the clock
nets and add 10.7% to their wire capacitance at SS (``runs/eco-part.rst``, Timing against the frozen partition). Flat
timing with the ECO partition includes this difference.

At 1b4d906, as at 3c69a17, the top's band port registers lie at most 24.6 ps from the mean at SS, against the
port-skew limit of 46.9 ps. The partition's port registers lie at most 18.1 ps from its mean at 643c414, and 18.9 ps in the ECO run
(sign-off ``clocks``). The top's timing models give the clock pin's tree paths as 445.4 to 811.0 ps at SS and 274.2 to
495.7 ps at FF (``min_clock_tree_path`` and ``max_clock_tree_path`` in ``bpmd_top_SS.lib`` and ``bpmd_top_FF.lib`` of
the 1b4d906 layout, release 1.1.1's ``make handoff``). The shipped top's models differ from these in the cell area
(69,418.7 against 68,781.3 um2) and in the clock pin's minimum tree path, by under 0.2 ps (445.6 ps rising and
485.9 ps falling at SS, 274.3 and 284.6 ps at FF).

Clock of the trunk tree
-----------------------

The figures above are those of release 1.1's tree, which the shipped files carry. The top's next tree, two trunks
up the spine (``TOP_CLOCK_TREE=trunk``, ``doc/plan.rst`` Clock structure), was built and signed off in a development
build at bee9121 (``runs/clock-tree-trunk.rst``, The trunk top routed), which is not a release. Its hand-off views
give, beside release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 26 10 32 32

   * - Figure
     - Corner
     - Release 1.1 (3c69a17 layout)
     - Trunk tree (bee9121 development build)
   * - ``clk`` mean arrival at the top's registers, earliest to latest, skew
     - SS
     - 775.8 ps, 724.1 to 808.8 ps, 84.7 ps
     - 549.1 ps, 510.0 to 580.5 ps, 70.5 ps
   * - same
     - TT
     - not read here
     - 404.6 ps, 368.9 to 436.5 ps, 67.6 ps
   * - same
     - FF
     - 460.8 ps, 435.7 to 493.9 ps, 58.3 ps
     - 321.7 ps, 287.2 to 355.6 ps, 68.4 ps
   * - ``reg_clk`` mean arrival, skew
     - SS
     - 72.0 ps, 1.8 ps
     - 71.8 ps, 1.4 ps
   * - partition ``clk`` pins, pairs 0 to 3 (flow's final report)
     - SS
     - 489 to 509 ps
     - 236.0, 225.1, 232.6, 241.3 ps
   * - same
     - FF
     - 281 to 293 ps
     - 140.6, 140.7, 150.7, 162.7 ps
   * - clock pin's tree paths in the top's timing model (min and max, rising)
     - SS
     - 445.0 to 811.3 ps
     - 212.1 to 581.8 ps
   * - same
     - FF
     - 273.6 to 496.1 ps
     - 134.1 to 356.8 ps

The clock reports are ``bpmd_top_<corner>.clocks.txt`` and the models ``bpmd_top_SS.lib`` and ``bpmd_top_FF.lib`` of
that build's hand-off. The SoC's tree would balance to about 549 ps at SS in place of 776 ps. The spread between the
top's earliest and latest registers shrinks at SS and grows by 10 ps at FF, since the top registers' padding is
balanced at SS only.

Port budgets
============

Top
---

The delays below lie outside the block and count from the mean register arrival of the clock named. Every input is
driven by a ``BUFx4_ASAP7_75t_R``, ``clk`` and ``reg_clk`` by a ``BUFx8_ASAP7_75t_L``, and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 14 14 30

   * - Ports
     - Clock
     - Mode
     - Input min / max
     - Output min / max
     - Reason
   * - ``fft_valid``, ``fft_data``
     - ``clk``
     - both
     - 0 / 420 ps
     -
     - specification
   * - ``ang_valid``, ``ang_data``
     - ``clk``
     - both
     -
     - 0 / 470 ps
     - specification
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - both
     - 0 / 1.6 ns
     -
     - specification
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - both
     -
     - 0 / 1.6 ns
     - specification
   * - ``scan_in[8:0]``
     -
     - func
     - held at 0
     -
     - Your test controller holds them low outside shift. ``scan_in[7:0]`` run up to 450 um up the spine, a path that
       only shift mode uses.
   * - ``scan_out[7:0]``
     - ``clk``
     - func
     -
     - 0 / 470 ps
     - The angle-engine budget. Each chain ends on a band register cleared in reset.
   * - ``scan_out[8]``
     - ``reg_clk``
     - func
     -
     - 0 / 1.6 ns
     - The register-port budget.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - shift
     - 0 / 4 ns
     - 0 / 4 ns
     - 40% of the 10 ns shift period each way.
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - shift
     - 0 / 4 ns
     - 0 / 4 ns
     - 40% of the 10 ns shift period each way.
   * - ``rst_n``
     - ``clk``
     - func
     - at most 937.5 ps
     -
     - Asynchronous, into a two-flop synchronizer.
   * - ``reg_rst_n``
     - ``reg_clk``
     - func
     - at most 4 ns
     -
     - Asynchronous, into a two-flop synchronizer.

``scan_en`` is held at 0 in the functional mode and at 1 in shift mode. The reset bounds count from the ideal clock edge
without latency, have no hold check, and are 10 ns in shift mode. Every path between ``clk`` and ``reg_clk`` is bounded
to 937.5 ps (10 ns in shift mode) without clock latency and has no hold check, since the register port crosses through
toggle synchronizers with held words.

Partition
---------

The top's pair tap registers drive every partition input and capture every output a short spine hop away. The
partition registers every port at its pin and needs about 110 ps inside, so the outside takes 60% of the period. The
budgets count from the partition's own mean register arrival (``[[timing.port]]`` in ``signoff/bpmd_part.toml``, and
``constraints/bpmd_part.func.sdc`` and ``bpmd_part.shift.sdc``). Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
``clk`` by a ``BUFx8_ASAP7_75t_L``, and outputs drive 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 14 38

   * - Ports
     - Mode
     - Input min / max
     - Output min / max
     - Reason
   * - ``rst_n``, ``wr_*``, ``rd_*``, ``ph_*``, ``cfg_sdi``
     - func
     - 15 / 562.5 ps
     -
     - The tap register, up to 60 um of spine wire and the skew between the levels need about 240 ps at SS. The
       minimum is the tap register's 33 ps at FF less its derate and 15 ps of skew.
   * - ``vc_valid``, ``vc_data``, ``cfg_sdo``
     - func
     -
     - -15 / 562.5 ps
     - The wire, the tap register's setup and the skew need about 185 ps at SS. The minimum covers the tap register's
       hold and skew.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - func
     - 15 / 562.5 ps
     - -15 / 562.5 ps
     - The spine budgets, since the top joins the chains through its own tap registers.
   * - every port above
     - shift
     - 15 ps / 6 ns
     - -15 ps / 6 ns
     - The functional 60% split at the 10 ns period.

Pin order
=========

Top
---

The south edge's pins are on M5 and the east edge's on M4. ``flow/bpmd_top/pin_order.txt`` gives each group its span,
counted from the middle of the south edge (west negative) or from the south-east corner, and spreads the pins evenly
over it. Both wide buses count up toward the middle of the south edge, so channel 0 of each sits at a corner and
channel 15 next to the middle, and the farthest pair's channels enter and leave next to the spine. The centres are
those of the 3c69a17 layout, with x and y from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 44 8 20 28

   * - Pins, in order along the edge
     - Edge
     - Span in the file
     - Centres at 3c69a17
   * - ``fft_data[0]`` to ``fft_data[511]``, then ``fft_valid``
     - south
     - -126.0 to -12.0 um
     - x = 3.132 to 117.132 um
   * - ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``scan_in[8]``
     - south
     - -10.0 to -6.0 um
     - x = 119.100 to 123.132 um
   * - ``clk``
     - south
     - 0.0 um
     - x = 129.132 um
   * - ``scan_out[0]`` to ``scan_out[8]``
     - south
     - 6.0 to 10.0 um
     - x = 135.132 to 139.116 um
   * - ``ang_valid``, then ``ang_data[575]`` down to ``ang_data[0]``
     - south
     - 12.0 to 126.0 um
     - x = 141.132 to 255.132 um
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_ack``,
       ``reg_rdata[0:31]``
     - east
     - 3.0 to 47.0 um
     - y = 2.988 to 47.004 um

Channel c of the FFT bus is ``fft_data[32c+31:32c]`` and of the output bus ``ang_data[36c+35:36c]``.

Partition
---------

Every signal pin of the partition is on its spine edge, in the order of ``flow/bpmd_part/pin_order.txt`` from south to
north, alternating between M4 and M6, with ``clk`` on M6 at the middle of the edge. A bus takes its bits in rising
order. The west column of partitions is placed unmirrored with this edge east, and the east column mirrored (MY) with
it west, so the order from south to north is the same in both. The ECO partition keeps every pin in place, which its
sign-off compares, and its LEF gives the same centres.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Pins, south to north
     - Centres at 643c414, from the south edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - from 2.316 um
   * - ``wr_valid``, ``wr_buffer``, ``wr_slot``, ``wr_bin``, ``rd_valid``, ``rd_buffer``, ``rd_slot``, ``rd_bin``
     -
   * - ``rst_n``
     - 21.584 um
   * - ``ph_cos``, ``ph_sin``
     -
   * - ``vc_valid``, ``vc_data[0:35]``
     - 36.204 to 57.276 um
   * - ``clk``
     - 58.576 um
   * - ``vc_data[36:71]``
     - 59.868 to 78.928 um
   * - ``cfg_sdi``, ``cfg_sdo``
     - 79.452 and 80.016 um
   * - ``wr_data[0:63]``
     - 80.556 to 114.896 um

Reset and start-up
==================

Both resets are active low and asynchronous at the pins, and both clocks must run while they are low. Hold ``rst_n``
low for at least 16 ``clk`` cycles (15 ns) and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles (16 ns). You can assert
and release them in any order and at any time. The design specification derives these lengths in its section Resets,
and a shorter pulse has no defined outcome. The partitions enter and leave reset three cycles after the top's
synchronized ``rst_n``.

After reset the decoder is idle with decoding disabled, and FFT beats are dropped. A request that you hold on the
register port is taken once both sides have left reset. Start the decoder in this order:

#. Load the phase table for the chosen ``TWIDDLE_BITS`` at 0x0100 to 0x01FF. The table is not reset, and keeps its
   contents through ``rst_n``.
#. Set each partition's link registers through the LINK window where the reset values do not suit you.
#. With the FFT stopped, write ``ENABLE`` = 1 to CONTROL and wait for ``reg_ack``.
#. Start the FFT with range bin 0, slot 0, Doppler bin 0.

The angle engine counts output beats from the first beat after an enable. It must clear its count after every
``rst_n``, since a reset in mid-cell can cut a cell short.

Register map
============

The register port takes 16-bit word addresses and 32-bit data. The interface document specifies every field, reset
value and refusal, and the tables below are only the map.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - CONTROL
     - RW
     - ``ENABLE``
   * - 0x0001
     - STATUS
     - RO
     - ``BUSY``, ``ENABLED``
   * - 0x0002
     - ERROR
     - RW1C
     - ``ENABLE_REFUSED``, ``TABLE_REFUSED``, ``LINK_REFUSED``
   * - 0x0003
     - BEAT_COUNT
     - RO
     - beats written since the last accepted enable, those of a bin that a disable discards included
   * - 0x0100 - 0x01FF
     - TABLE
     - RW
     - phase table, word i at 0x0100 + i
   * - 0x0200 - 0x03FF
     - LINK
     - RW
     - partition p in address bits 8:6, its link register in bits 5:0, data in bits 15:0

Each partition has these link registers:

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - CONTROL
     - RW
     - ``ROUND`` and the receive-channel ``MASK``
   * - 0x01
     - SAT_COUNT
     - RW
     - output beats with a clipped component
   * - 0x02
     - CODE_ROW
     - RW
     - in the ECO partition only, reserved in the frozen one

Other addresses read as zero and ignore writes. Table accesses and link writes are refused while ``BUSY`` is 1.

Registers of the ECO
--------------------

The code-row select ECO adds CODE_ROW at link address 0x02, which you reach for partition p at register-port address
0x0202 + 0x40 p. Its fields, its reset value and the procedure that maps out a failed transmitter are specified in the
interface document, section "Code-row select (ECO)". Its reset value gives the frozen decode, so software that never
writes it sees the frozen design's output.

Scan
====

Every flop is on a scan chain except the 24 spare flops of each partition, and the SRAMs are outside scan. The ECO
takes 20 of the spare flops into its logic and onto the chains, so 4 stay off the chains in the ECO partition. Shift
with ``scan_en`` at 1, at 10 ns on both clock pins. Chains 0 to 7 shift on ``clk`` and chain 8 on ``reg_clk``, and no
chain mixes the two clocks. ``scan_in[i]`` enters partition i, whose four chains the top joins in order, and the chain
then runs through the top's own flops down to the south band, where it ends on a register cleared in reset. Outside
shift, hold ``scan_en`` and every ``scan_in`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 40 14

   * - Chain
     - Clock
     - Flops
     - Path
     - Run
   * - shipped top 0 to 6
     - ``clk``
     - 1,840 each
     - ``scan_in[i]``, ECO partition ``u_part<i>``, 499 top flops
     - shipped-top run
   * - shipped top 7
     - ``clk``
     - 1,841
     - ``scan_in[7]``, ECO partition ``u_part7``, 500 top flops
     - shipped-top run
   * - shipped top 8
     - ``reg_clk``
     - 91
     - ``scan_in[8]``, the top's ``reg_clk`` flops
     - shipped-top run
   * - 0 to 6
     - ``clk``
     - 1,820 each
     - ``scan_in[i]``, ``u_part<i>``, 499 top flops
     - 3c69a17
   * - 7
     - ``clk``
     - 1,821
     - ``scan_in[7]``, ``u_part7``, 500 top flops
     - 3c69a17
   * - 8
     - ``reg_clk``
     - 91
     - ``scan_in[8]``, the top's ``reg_clk`` flops
     - 3c69a17
   * - partition 0 to 3
     - ``clk``
     - 330, 330, 330 and 331
     - the partition's own chains, inside top chains 0 to 7
     - 643c414
   * - ECO partition 0 to 3
     - ``clk``
     - 330, 349, 331 and 331
     - the ECO partition's chains, 19 flops longer on chain 1 and one on chain 2
     - ECO run

``scripts/scan_shift`` shifted every chain through the routed netlists of the 643c414 partition and the 3c69a17 top
(``make check-scan``), through the ECO partition's netlist (``make check-eco``), which also found every scan flop in
use on a chain, and through the shipped top, the top's netlist with the ECO partition's in all eight places (``make
check-top-eco-scan``). There chains 0 to 7 each hold the ECO's 20 new flops beside the frozen ones, 14,812 of the
14,844 scan flops lie on the chains, and the 32 off them are the four unused spare flops of each partition, which
``eco/flow/chain_count.py`` counts out. The rows without "shipped top" are the frozen levels', for comparison.

Power
=====

There is one supply pair, VDD and VSS, at 0.7 V nominal. The power below is at TT in the functional mode, with the
activity of the benches' sustained streams.

.. list-table::
   :header-rows: 1
   :widths: 40 18 14 28

   * - Level
     - Workload
     - Power
     - Run
   * - ``bpmd_part``
     - ``+test=stream``
     - 64.1 mW
     - sign-off ``power``, 643c414
   * - ``bpmd_part_eco``
     - ``+test=stream``
     - 64.6 mW
     - sign-off ``power``, ECO run
   * - ``bpmd_top_eco``, with eight ECO partitions and the table SRAM
     - ``test=workload``
     - 542.8 mW
     - sign-off ``power``, shipped-top run
   * - ``bpmd_top``, with eight partitions and the table SRAM
     - ``test=workload``
     - 538.5 mW
     - sign-off ``power``, 3c69a17

The whole current enters on VDD and leaves on VSS, about 0.78 A at 0.7 V for the shipped top's 542.8 mW. Each top's
figure counts each partition at its own run's power, 64.61 mW for the ECO partition and 64.1 mW for the 643c414 one.
The top's own cells take 19.4 mW in both (6.3 mW sequential, 8.0 mW combinational, 5.1 mW clock), and the macros the
rest, 523.4 mW with the ECO partitions and 519.1 mW with the frozen ones. The SRAMs count only what their Liberty states and the 3.5 mW for each that sign-off is given, so these
figures are estimates in that respect.

Bumps and static drop
---------------------

The top is fed from your micro-bumps: 16 um pads on a 40 um pitch for each rail, with VDD and VSS columns interleaved
every 20 um. On this die that gives 78 VDD and 78 VSS pads in 13 rows, each over three 1.6 um M9 straps of its rail,
except the westmost VDD column, whose pads cover one. ``flow/bpmd_top/bump_sources.tcl`` places the pads from the
floorplan and lists them under ``[power]`` in ``signoff/bpmd_top.common.toml``, which both top levels read, as ten feed
points on each strap under a pad. Your bump map must put the pads there. The LEF gives the M9 straps as the VDD and VSS
pins.

The static drop limit of 3% is shared out as 0.5% in the partition and 2.5% in the top, since the two drops add. The
partition's drop is measured with its M6 pins held ideal, and the top's with the bumps held ideal.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 12 48

   * - Level
     - Rail
     - Limit
     - Drop
     - Run
   * - ``bpmd_part``
     - VDD
     - 0.5%
     - 0.432%
     - sign-off ``ir``, 643c414
   * - ``bpmd_part``
     - VSS
     - 0.5%
     - 0.341%
     - sign-off ``ir``, 643c414
   * - ``bpmd_part_eco``
     - VDD
     - 0.5%
     - 0.468%
     - sign-off ``ir``, ECO run
   * - ``bpmd_part_eco``
     - VSS
     - 0.5%
     - 0.341%
     - sign-off ``ir``, ECO run
   * - ``bpmd_top``
     - VDD
     - 2.5%
     - 1.96%
     - sign-off ``ir``, 3c69a17
   * - ``bpmd_top``
     - VSS
     - 2.5%
     - 1.99%
     - sign-off ``ir``, 3c69a17
   * - ``bpmd_top_eco``
     - VDD
     - 2.5%
     - 1.98%
     - sign-off ``ir``, shipped-top run
   * - ``bpmd_top_eco``
     - VSS
     - 2.5%
     - 2.00%
     - sign-off ``ir``, shipped-top run
   * - both levels
     - worst
     - 3%
     - 2.419%
     - ``scripts/ir_sum``, 643c414 and 3c69a17
   * - both levels, shipped
     - worst
     - 3%
     - 2.471%
     - ``make check-top-eco-ir``: ECO run and shipped-top run

Open items
==========

* The figures above come from stage-by-stage builds, which release 1.0's single ``make signoff`` from an empty
  ``build/`` reproduced byte for byte in every final DEF and netlist (``runs/release-1.0.rst``), and release 1.1's
  (a586885) again, with the shipped top signed off in the same run (``runs/release-1.1.rst``).
* The shipped top is the frozen top's layout with the ECO partition's GDS and views; no top cell was moved or added,
  and none was needed, since its sign-off timing passes with the frozen top's margins. Its sign-off, power, drop,
  scan chains, reset run, floorplan and flat timing are measured above (``runs/top-eco.rst``).
* The shipped top's sign-off takes twelve bench runs: three of the top bench's own runs are left out of it and run in
  ``make bench-top-eco-rest`` instead, in ``make signoff`` and ``make ci`` (``runs/top-eco.rst``).
* The ASAP7 DRC deck runs on a sample of windows in each sign-off, 36 of the partition's 132 and 281 of the top's
  1,404. Further draws with other seeds are recorded in ``runs/top-eco.rst``; no window drawn so far has a marker
  outside the rules that stock blocks break too.
* The files, figures and readback above came from the hand-off scripts (``flow/handoff/write_level``) run directly
  on the final databases of the 643c414 partition, the 3c69a17 top and the ECO run. ``make handoff`` then ran in
  release 1.0's clone after its ``make signoff`` and wrote every file of the three levels in 9 minutes 40 seconds.
  Compared with the earlier files, its Liberty, LEF, netlists, SDC, clock reports and early clock-to-output files are
  identical, its SPEF differ only in the ``*DATE`` line and its GDS only in the library's and structures' time stamps.
* The current of each bump, and the drop with your own package, are not measured.
