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

The trial synthesis that chose ``TWIDDLE_BITS`` is in ``twiddle-bits.rst``. Hold at placement is read with an ideal
clock and before any hold repair, so it shows only that no path is far off.
