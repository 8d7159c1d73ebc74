=====================
Top placement at SS
=====================

The top was synthesized with the partition as a black box and placed with the eight partitions as macros, using
views written from the placed partition (estimates: the partition had no clock tree). Timing is read at the slow
corner with ideal clocks and placement parasitics.

First run
=========

WNS was +212.3 ps and TNS 0, but the netlist had lost the per-pair copies of the spine's valid, reset and twiddle
registers. Flat synthesis merged the four pairs' equal registers, so one flop in the band drove every partition::

  u_input_fanout.g_pair[0].tap_reset_n drives rst_n of all eight partitions
  arrival 637 ps at u_part6/rst_n, slack 230 ps before the clock tree

The placer had also pulled the FFT input registers up the spine (median y of 309 um) and left 678 ps of slew on
``ang_`` pins, until two placement regions in the band held the input and output registers under their pins.

Fix
===

Each pair's mid-spine and tap stages became one module, ``bpmd_spine_feed``, and the top is synthesized
hierarchically with modules above 100 cells kept, so the four instances keep their own registers.

=======================  ===========  ===========
figure (SS, placed)      first run    second run
=======================  ===========  ===========
WNS                      +212.3 ps    +260.9 ps
TNS                      0            0
cells after synthesis    9,107        9,331
per-pair reset flops     1            4
=======================  ===========  ===========

Neither run had scan flops at the top: the scan swap was added to the top's floorplan after them (see the run
table).
