======================================
Twiddle width from the first synthesis
======================================

The partition was synthesized at each twiddle width from 12 to 16 bits with the flow's synthesis settings (slow
corner, LVT, RVT and SLVT, no kit adder map, DFFHQx4 not used) and the RTL of commit 97f1e6e, with the width set
from the make command line. The command is ``make twiddle-trial``. Counts are the synthesized netlist of
``bpmd_part`` before scan flops, buffering and repair, macros included.

=====  ======  =========================
W      cells   area incl. SRAMs (um2)
=====  ======  =========================
12     23,074  8,220
13     25,231  8,477
14     25,265  8,480
15     25,600  8,519
16     26,431  8,610
=====  ======  =========================

The plan estimates 24,000 cells a partition. W = 12 comes nearest (3.9% under), so ``TWIDDLE_BITS`` is 12 at
both levels. The accumulator (8,499 cells) and the bank (720) do not depend on the width. The rotator and the ``ph_``
port registers shrink with it. Throughput does not depend on the width.

At W = 12 every table entry is saturated to 2047. The model test checks the table at p = 1 and p = 255 for every
width, and the benches compare the rotation of impulses at d = 1 and d = -1 with the model at W = 12.

Both benches pass at W = 12 (``signoff run --only design,bench``): 266.67 M cells/s and 18 cycles of latency.
