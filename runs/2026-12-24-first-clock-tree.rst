First clock trees and global route (two-lane partitions)
========================================================

Both partitions, still with two lanes in the slice, were synthesized and placed again from
commit 7d21403, then taken through the clock tree, timing repair and global routing. Neither
reached a routed database in this pass, so there is no GDS, no routed view and no sign-off run
yet. Figures are the flow's own, at SS for
setup and FF for hold, with the flow constraints (``scan_en`` free, eight-cycle paths).

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Logic cells
     - Utilization
   * - ``smb_slice``
     - placed
     - +8.20 ps (estimate)
     - 0 (estimate)
     - -2.93 ps (estimate)
     - n/a
     - n/a
     - 36,686
     - 41.2%
   * - ``smb_slice``
     - global route
     - +12.43 ps (estimate)
     - 0 (estimate)
     - +10.01 ps (estimate)
     - 0
     - not run
     - 41,476 (after the tree)
     - 43.9% (after the tree)
   * - ``smb_stats``
     - placed
     - +22.48 ps (estimate)
     - 0 (estimate)
     - -18.35 ps (estimate)
     - n/a
     - n/a
     - 44,108
     - 42.4%
   * - ``smb_stats``
     - global route, detailed route failed
     - +2.06 ps (estimate)
     - 0 (estimate)
     - +10.05 ps (estimate)
     - 0
     - not reached
     - 47,116 (after the tree)
     - 45.3% (after the tree)

Side pins without access
------------------------

The first global route of ``smb_stats`` stopped in pin access on every pin of its east and west
edges:

.. code-block:: text

   [ERROR DRT-0074] No access point for PIN/stat_valid.
   Error: global_route.tcl, 121 DRT-0074

The pins on M4 had been drawn 0.024 um wide in x and 0.4 um in y, across their horizontal track,
while the M5 pins of the north and south edges were right. The pin size now follows the layer
direction (0.4 x 0.024 um on M4). For this pass the 157 M4 pins were redrawn at the same places on
the clock tree database, and global routing then finished with no overflow.

SRAM pins off the track grid
----------------------------

Detailed routing of ``smb_stats`` stopped after ten minutes, at 20% of the first pass:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_116_clk_regs in worker of routeBox ( 7980 23940 ) ( 11970 27930 ).
   Failed to find a path between pin u_queue/u_words/u_regfile/rclk and source aps:
   Error: detail_route.tcl, 54 DRT-0255

All four failing nets end on the queue regfile's pin face. The regfile stood at y = 1.08 um, the
core's bottom edge. Its pins are 24 nm squares on M4 at multiples of 48 nm from its origin, so at
that y every pin lies half a track off the M4 grid. The floorplans now place every SRAM at a y that
is a multiple of 2.16 um, which suits both the 48 nm tracks and the 0.27 um rows. A floorplan run
with the change put the regfiles at y = 2.16 and 123.12 um. The slice banks stood at the same
offset, and its detailed route was started before the fix.

Clock trees
-----------

The SRAM clock pins were taken off ``clk`` before the tree and joined to the nearest register's
leaf afterwards. The first slice run joined two banks to a gated leaf
(``clknet_3_5__leaf_u_banks/g_bank[1].buffer_clk``). That run was stopped, and the hook now takes
only leaves that lead back to ``clk`` through buffers.

Both trees miss the 250 ps insertion budget at the slow corner (placement parasitics, clock wires
on M5):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Registers (min to max)
     - SRAM clock pins
     - Skew with SRAMs
   * - ``smb_slice``
     - slow
     - 254.7 to 300.2 ps
     - 302.9 to 334.7 ps (estimate)
     - 79.9 ps (estimate)
   * - ``smb_slice``
     - fast
     - 153.3 to 190.5 ps
     - 192.7 to 225.5 ps (estimate)
     - 72.2 ps (estimate)
   * - ``smb_stats``
     - slow
     - 271.6 to 312.8 ps
     - 318.3 and 335.9 ps (estimate)
     - 64.3 ps (estimate)
   * - ``smb_stats``
     - fast
     - 160.8 to 193.4 ps
     - 200.1 and 215.8 ps (estimate)
     - 55.0 ps (estimate)

The tree builder used BUFx24 alone. It built one tree to the clock gates (36 in the slice, 85 in
the statistics unit), which reach them at 116 to 135 ps, and three or four more levels below each
gate. The SRAM pins hang 15 to 53 um from their leaf buffer, because most registers near the
SRAMs are gated. Hold repair after the tree then added 4,205 buffers to the slice (3.9% of area)
and 2,328 to the statistics unit (2.7%).

Not done or not checked
-----------------------

* Detailed routing of ``smb_stats`` with the SRAM fix, fill, GDS and routed views of both levels.
* ``signoff run`` of either level, IR drop, DRC and LVS.
* The new ``VIEW_STAGE=6_final`` path of ``write_views.tcl`` has not run.
* The slice has one lane since this run, so its figures stand for the two-lane slice alone. Its ``1_synth.v``
  in this build was rewritten from a later slice RTL after placement.
