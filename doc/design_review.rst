=============
Design review
=============

The plan was reviewed before design work by engineers who had only the requirements and the plan, and again later by
reading the plan and the requirements. Each row gives the failing case that was shown, its severity, the fix that went
into the plan or the reason for none, and the test or run that covers it. A row stays open until that test or run
exists and passes. The state of each is in the README and in ``runs/``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With the port registers in cycle 3, the read register in cycle 5 and one phase stage between, slot k is rotated
       by slot k+1's twiddle. Every cell at d = 0 still passes.
     - high
     - The phase generator launches the word in cycle x+2 for the read issued in x, so it meets its sample at the
       rotator input.
     - Top and partition bench runs with single-slot impulses at d = 1 and d = -1 in every slot, checked against the
       model.
   * - 2
     - At W below 16 the entry next to 1.0 rounds to 2^(W-1) and reads as -1.0, so slot 1 at d = 1 flips sign.
     - high
     - Every entry is saturated to 2^(W-1) - 1. The model builds the table at the chosen W.
     - Model test of the table at W = 12 to 16, and bench checks of p = 1 and p = 255.
   * - 3
     - An enable in mid-stream labels a later beat as bin 0 for good. A quick disable and re-enable overwrites a bank
       that is still read. A stop in mid-read sends part of a bin.
     - high
     - Enable only in IDLE. A disable stops capture, drops a partial bin and drains the complete ones. ``BUSY``, with
       refusals and sticky error bits.
     - Top bench: disable in mid-read, enable, table and link writes while busy. Enabling with the FFT running is a
       software rule.
   * - 4
     - A core reset with both toggles at 1 forges a ``reg_ack`` with stale data. A register reset during a link read
       lets the next request take the old acknowledge.
     - high
     - Either reset clears both sides' handshake flops, synchronized across. No request or acknowledge while either
       side is in reset. A started link frame finishes.
     - Top bench: each reset alone in each cycle of a transfer at both toggle parities, both resets together at
       minimum length from a random start, an access right after each reset.
   * - 5
     - Registers behind a closed clock gate keep their value through a synchronous reset, so valids come out X or set.
     - high
     - Every clock gate's enable includes its domain's reset.
     - Four-state Icarus reset run, gate simulation from all ones, core reset in mid-traffic that restores the
       defaults.
   * - 6
     - Link writes while decoding change the rounding of partitions about 90 cells apart, a 6 dB step inside one
       cell's channels.
     - medium
     - Link writes are refused while busy.
     - Top bench: link write while busy.
   * - 7
     - An unregistered partition ``rst_n`` puts every reset flop under the port-skew limit.
     - medium
     - ``rst_n`` is registered at the pin, and only control flops reset.
     - Partition ``signoff run`` clocks check, and flat timing of the reset path.
   * - 8
     - The kit's fakeram models OR a write into the old word and read X while ``ce_in`` is low.
     - high
     - Own models with plain overwrite under ``[[macro]] model``, used in every own simulation. The read register
       loads only in read cycles.
     - Top workload of at least eight range bins, so every bank is rewritten, in the bench and the four-state run.
   * - 9
     - A square partition leaves a 22 um logic band at 85 to 115% density, so logic spills into the SRAM pin channels.
     - high
     - Outline 104 by 117 um with a 32 um band (first 125 um and a 40 um band, which routed at 45.5%), soft
       blockages in the pin channels, spares beside the accumulator.
     - Partition placement with its density and congestion maps in ``runs/``, and the own utilization script.
   * - 10
     - 53% counted on the wrong area or at the wrong stage puts the rows at 67% or more once halos and routing growth
       count.
     - medium
     - Standard cells over the core less macros and halos, on the routed partition. Outline from 1.15 times the
       synthesized scan netlist.
     - Own utilization script at placement and on the routed partition, seen to fail once on a bad input.
   * - 11
     - With one feed point a bump at 4.5 W/mm2 the top's drop is about 4.8% against a 2.0% share.
     - medium
     - Split 0.5% partition and 2.5% top. Bumps as points under each pad. M8 and M9 straps sized for the share.
     - ``signoff run`` ir at both levels, and the own script that adds the two levels' drops.
   * - 12
     - A 50 ps SRAM clock lead at SS is about 30 ps at FF, so every SRAM input needs a hold buffer.
     - medium
     - Lead of at least 70 ps at FF (about 115 ps at SS). SRAM inputs keep about 700 ps at SS.
     - Partition hold at FF after the tree, with the hold-buffer count in ``runs/``.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - 13
     - With balanced taps, the clock insertion at the south-band output registers (370 to 500 ps estimated) eats the
       440 ps left after the 470 ps output delay, and FFT inputs with a minimum delay of 0 need the same delay as hold
       padding.
     - medium
     - The top's port delays count from the mean clock arrival at its port registers, so the insertion delay is
       matched by the SoC's clock and is given to it as an integration figure. Each spine hop is timed for setup and
       hold with the built tree.
     - Top ``signoff run`` timing with the built tree (port budgets and port skew), and the flat timing script at SS
       and FF across both levels.
   * - 14
     - Transmit 0's sign is always "add", so synthesis removes the XORs and carry-ins of its four accumulators, and a
       later code-row select needs new gates inside the one-cycle loop.
     - medium
     - Slot 0 passes the add-subtract with zero feedback. Spares for 76 XORs and the carry-ins sit beside the
       accumulator.
     - Spare count and position beside the accumulator, checked on the placed partition. The code-row select itself
       is a later ECO.
   * - 15
     - A core reset after beats 0 and 1 of a cell have left makes the angle engine count the next cell's transmit 0 as
       transmit 2 for good.
     - medium
     - The interface document states that ``rst_n`` can cut a cell short, and that the angle engine clears its beat
       count after every ``rst_n`` and before the next enable.
     - Top bench: core reset in mid-cell with a free-running beat counter cleared after the reset, then the next cell
       starts at transmit 0.
