Runs
====

One row for each run that decided something. Timing is at SS for setup and at FF for hold, with
5% derates (10% on the SRAMs), 35 ps setup uncertainty and scan flops in. Placement runs use ideal
clocks and have no hold repair. Overflow and DRC counts start with global and detailed routing,
which have not been run yet. Area is OpenROAD's design area after detailed placement (cells and
macros, the partitions' outlines at the top).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first placement
     - snapshot of 04:46
     - ``smb_slice``
     - placement
     - +15.9
     - 0
     - not read
     - not run
     - not run
     - 7,689
   * - first placement
     - snapshot of 04:46
     - ``smb_stats``
     - placement
     - -18.5
     - -300
     - not read
     - not run
     - not run
     - 7,342
   * - trial placement
     - snapshot of 06:10
     - ``smb_slice``
     - placement
     - +8.20
     - 0
     - -2.93
     - not run
     - not run
     - 7,680
   * - trial placement
     - snapshot of 06:10
     - ``smb_stats``
     - placement
     - +22.48
     - 0
     - -18.35
     - not run
     - not run
     - 6,096
   * - trial placement
     - snapshot of 06:10
     - ``smb_top``
     - placement
     - +232.84
     - 0
     - +1.50
     - not run
     - not run
     - 93,262

Records:

* ``2026-12-24-trial-netlist.rst``: cell counts, ``LANES``, the SLVT share and the trial
  placements of every level.
* ``2026-12-24-bench-strength.rst``: mutants caught before and after the sensitized vectors.

Pictures: ``smb_top_placed.png`` and ``smb_slice_placed.png`` (trial placements, RTL snapshot of
06:10).
