Spare cells and flat arithmetic on trial placements
===================================================

Release 1.0 carried no spare cells, and the statistics unit had about 38 um2 left under its
utilization limit (design review F4). Two changes make room and then use it. The arithmetic
modules (``smb_fp_*`` and ``smb_bf16_round``) are now synthesized inside their units
(``flow/lib/synth_keep_units.tcl``), while every other module boundary stays, and the output
store of each slice shrinks to 18 words (record Output store of 18 words). The spare-cell stage
(``flow/lib/spare_cells.tcl``, with each level's ECO sites in ``flow/LEVEL/spares.tcl``) then
places clusters over every level.

These figures come from trial builds of the working tree between 0bda026 and 1dede30, placed with
``NUM_CORES=4`` on a host that ran other builds at the same time. Nothing here was routed.

Cells and area
--------------

``make cell-report`` counts the standard cells of a database by kind. The 1.0 figures are from
the release 1.0 run's own databases. Tie cells appear at the floorplan, where the flow ties every
constant pin that a kept module boundary leaves.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - 1.0 cells
     - 1.0 ties
     - 1.0 area (um2)
     - 1.1 cells
     - 1.1 ties
     - 1.1 area (um2)
   * - ``smb_stats``, floorplan
     - 45,098
     - 6,440
     - 5,643.6
     - 29,743
     - 136
     - 3,930.0
   * - ``smb_stats``, placement
     - 46,138
     - 6,436
     - 5,623.8
     - 31,074 (440 spares)
     - 132
     - 3,970.5 (53.6 of spares)
   * - ``smb_slice``, floorplan
     - 21,594
     - 2,724
     - 2,980.2
     - 15,088
     - 4
     - 2,209.5
   * - ``smb_slice``, placement
     - 22,895
     - 2,720
     - 3,011.3
     - 16,769 (410 spares)
     - 0
     - 2,289.5 (50.5 of spares)

The recovery is far larger than the tie cells alone. With the boundaries of the adders,
multipliers, exp and reciprocal gone, constant operands and unused result bits propagate through
the partial-product trees and the seed tables, so synthesis removes the logic behind them too.
Synthesis alone reads 39,031 cells (5,632.1 um2) at 1.0 and 29,622 (4,156.4 um2) now for the
statistics unit, and 18,983 (5,439.0 um2) against 15,089 (4,786.1 um2) for the slice, whose
figure includes the 176 flops and 5 clock gates of the smaller store and the flattening.

The gate-level bench (``signoff run`` of a scratch configuration that points ``[files]`` at the
trial's synthesized and placed statistics unit, ``--only gatesim``) passed all 24 items. Setup
and hold at placement, from ``make timing`` (ideal clocks, placement parasitics, SS for setup,
both corners for hold):

.. list-table::
   :header-rows: 1

   * - Level
     - 1.0 setup WNS
     - 1.1 setup WNS
     - 1.0 hold WNS
     - 1.1 hold WNS
   * - ``smb_stats``
     - +13.1 ps (estimate)
     - +93.0 ps (estimate)
     - -20.2 ps (estimate)
     - -20.1 ps (estimate)
   * - ``smb_slice``
     - +43.4 ps (estimate)
     - +89.1 ps (estimate)
     - -1.8 ps (estimate)
     - -1.5 ps (estimate)

Hold is repaired only after the clock tree, so the placement figures show the same few input
paths as at 1.0.

Spares
------

A separate set of trial builds (``build/spares``) placed every level with the stage; the top was
placed on views of those placed partitions and clocked on the 1.0 routed views, because the
placed views carry no partition tree and the top's clock balance could not reach them (40
rounds of delay stages, partitions at 1,128 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Spares
     - Clusters (site, grid)
     - Spare area
     - Utilization at placement
     - Farthest register
   * - ``smb_stats``
     - 440
     - 32 (4, 28)
     - 53.6 um2
     - 35.0% (limit 50%)
     - 15.1 um
   * - ``smb_slice``
     - 410
     - 30 (3, 27)
     - 50.5 um2
     - 38.4% (limit 46%)
     - 15.1 um
   * - ``smb_top``
     - 1,820
     - 131 (8, 123)
     - 229.1 um2
     - 70.8% (no limit)
     - 13.6 um

The die and core areas are those of 1.0. ``make cts`` built the tree at every level with the
spares in place: no spare flop became a sink (statistics unit 1,800 sinks on ``clk_regs``, slice
1,215, top 93 on ``hclk``), and every spare kept its place and its ties. The tables by site,
kind, threshold voltage and clock are in ``runs/excerpts/spares_LEVEL.txt`` and the pictures in
``runs/LEVEL_spares.png``.

Without the exclusions the 1.0 scripts stop on the spares. The 1.0 floorplan check read "3124 of
3180 scan flops on chains" on the spared statistics unit, and the 1.0 stitcher stopped with
"Scan: no clock port reaches spare_grid_27_11". With them, the floorplan check passes at every
level, the scan shift run passes on the clocked netlists (statistics unit 4 chains of 781 flops,
56 spare flops counted apart), ``signoff run --early`` passes every item on both spared
partitions, and ``make eco-edit`` applies all three 1.0 ECO scripts to the spared placements (20,
9 and 38 cells). ``make spare-report-bad`` shows that the table rejects a copy with one ECO-site
spare removed and one spare given ``dont_touch``.

Sign-off's structure and equivalence checks, run on the spared placements through scratch
configurations, need no entry for the spares: equivalence passed at every level, and structure
at the slice and the top. At the statistics unit structure found one constant output,
``scale_value[31]``. The scale is never negative, and with the exp unit flattened synthesis ties
its sign bit low, so it is listed under ``[[allow]]``.

On the statistics unit after its clock tree, joining three spare flops to their nearest leaves
moved those leaves' mean arrival at SS by 0.18 to 0.35 ps.

Misses and open items
---------------------

* One register in each partition lies 15.1 um from a cluster centre, because legalization moved
  the centres after the stage had met 15.0 um.
* The top's 1.0 closing stage put 17 wire buffers and one BUFx6f repeater on the ``nonfinite``
  nets. The grid clusters in the channels hold one BUFx2 each, and no BUFx6f spare exists.
* With utilization at 35 to 38%, 2 grid clusters of the statistics unit, 6 of the slice and 68
  of 123 at the top have no register within 15 um. They were kept.
* The top's write-decode site was added after these builds, from the mapping run (record Release
  1.0 ECOs mapped onto the spares of the 1.1 trial placement), and has not been placed yet.
* Not run on these trials: routing, sign-off, flat timing and the flat clock check.
