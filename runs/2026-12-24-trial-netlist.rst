Trial netlist and placement
===========================

Every level was synthesized and placed at 1.25 ns with the flow as committed, on a copy of the
RTL taken at 06:10 while the arithmetic units were still being reworked. The RTL of the branch
differs from that copy only in the fabric's row count reset and in assertions, which synthesis
drops. Clocks are ideal and hold is not repaired.

Cell counts and LANES
---------------------

The first synthesis of each level, with ``LANES`` = 2, gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - First synthesis
     - After the FP rework
   * - ``smb_slice``
     - 22,000
     - 32,075
     - 31,796
   * - ``smb_stats``
     - 22,000
     - 48,037
     - 39,031
   * - ``smb_top`` (own logic)
     - 10,000
     - 5,454
     - 5,431

A slice lane is about 13,200 cells, most of it the two FP32 multipliers with their carry-save
trees (3,486 cells each). One lane would need a serializing stage in front of it as well, so
``LANES`` = 1 would give roughly 18,600 cells plus that stage (an estimate from the per-module
counts, not synthesized). 31,796 lies 9,800 cells from 22,000 and 18,600 lies 3,400 from it, but
one lane halves the rate to 32 cycles per row and misses the throughput target of 16. ``LANES``
stays at 2, and the cell count stands above the estimate. The statistics unit is held up by the
exp (about 8,800 cells) and the reciprocal (about 5,700), which carry the 1 ulp bounds of the
specification.

SLVT share
----------

With SLVT allowed in synthesis, ABC chose SLVT for 15,175 of the slice's 32,071 cells (47%),
against the limit of 25% at each level. Synthesis now maps to LVT and RVT alone and leaves SLVT
to timing repair. No level uses an SLVT cell after placement.

Placement
---------

The two-lane trial below decided the flow settings. After ``LANES`` became 1, the slice was
sized again (150.12 x 93.42 um, the top 450.36 x 225.18 um) and every level was placed from
commit 7479767:

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - Scan chains
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - ``smb_slice``
     - 43.1%
     - 645, 645, 645, 644
     - +55.16 (estimate)
     - 0 (estimate)
     - -2.10 (estimate)
   * - ``smb_stats``
     - 42.4%
     - 806, 806, 806, 803
     - +14.65 (estimate)
     - 0 (estimate)
     - -18.67 (estimate)
   * - ``smb_top``
     - 72.4% (partitions in)
     - 516, 516, 516, 514 (``clk``), 93 (``hclk``)
     - +238.85 (estimate)
     - 0 (estimate)
     - +1.48 (estimate)

The floorplan check passed at all three levels (``runs/excerpts``). The two-lane trial, on the
RTL snapshot of 06:10:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Placed logic cells
     - Scan flops
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - ``smb_slice``
     - 178.2 x 108.0
     - 36,686
     - 3,154
     - 41.2%
     - +8.20
     - 0
     - -2.93 (estimate)
   * - ``smb_stats``
     - 97.2 x 153.36
     - 44,108
     - 3,221
     - 42.4%
     - +22.48
     - 0
     - -18.35 (estimate)
   * - ``smb_top``
     - 508.68 x 254.34
     - 6,437
     - 2,155
     - 73% (partitions in)
     - +232.84
     - 0
     - +1.50 (estimate)

.. code-block:: text

   g_lane[1].u_lane/u_merge_add/small_1[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1186.25 1178.05    8.20 (MET)
   u_sum/u_add/small_1[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1191.01 1168.53   22.48 (MET)
   scan_out[20] (output)                 590.00  357.16  232.84 (MET)

Both partitions are limited by the first stage of ``smb_fp_add``, the exponent and magnitude
compare followed by the operand swap: 24 cells and 1,156 ps of cell delay in the slice, with
21.5 ps of wire. The stage depth sets the margin, not placement. The top is timed against the
partitions' placed Liberty views, so paths inside them are not in its figure, and flat timing
has not been run.

Runs that changed the flow
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Change
   * - first slice and statistics unit placement (RTL of 04:46)
     - slice +15.9 ps, statistics unit -18.5 ps (TNS -300 ps) in the last stage of ``smb_fp_add``
     - adder and multiplier stages reworked (leading-zero count, prefix adders)
   * - first CI gate on the slice
     - 1,612 supply pins without a net, and the two east banks off the site grid
     - supplies connected after placement, macro positions snapped to the grid
   * - first top placement
     - exceptions with empty object lists after the scan swap (STA-0562)
     - later stages read the committed constraints again
   * - slice placement with ``scan_en`` under case analysis
     - 3,171 slew violations on the SE pins, left on one unbuffered net
     - ``scan_en`` freed in the flow's own SDC, with eight cycles (the shift period)
   * - top placement with chains striped by x alone
     - ``scan_out[20]`` -13.7 ps
     - chains end in the band nearest their ``scan_out`` pin

Not checked
-----------

Clock trees, hold repair, routing, IR drop and flat timing were not run. The figures rest on the
typical-only SRAM views, so they are estimates where a path starts or ends at an SRAM.
