Release 1.0 ECOs mapped onto the spares of the 1.1 trial placement
==================================================================

From release 1.1 every level carries spare cells, and a later fix must be made on them in metal
only. The clusters at an ECO site hold the kinds and threshold voltages that the 1.0 ECO used
there, twice over. This run checks that claim before the full rebuild. Both 1.0 ECO scripts were
run unchanged on placed 1.1 trial databases, with every gate and flop taken by a placed spare,
and the branch of ECO 1 into the max-select loop was timed before and after.

Method
------

``flow/lib/spare_map.tcl`` is the run script of ``make spare-map``. It sets ``::eco_spares``
and sources the level's ECO scripts, and ``eco_gate`` and ``eco_flop`` in
``flow/lib/eco_procs.tcl`` then take a spare instead of adding a cell:

* A spare is free while its output is open and every input is on its cluster's TIEHI or TIELO.
* A gate takes the nearest free spare of the same function and threshold voltage (the master
  name without its drive strength), at any drive strength. Nearest is measured from the mean
  position of the placed drivers of its inputs and the placed loads of its output, as
  ``eco_place`` measures it.
* A flop takes the nearest free SDFH spare to its chain neighbour, preferring spares counted for
  the neighbour's clock. Its CLK and SE move from the tie to the neighbour's clock and
  scan-enable nets, D to the data, and SI to the neighbour's QN, and the scan input that the
  neighbour fed moves to the spare's QN.
* A gate whose nets reach nothing placed yet (the top's inverters on the slices' ``nonfinite``
  pins, which are macro pins) is added for the moment, placed by its script, and then moved with
  its connections onto the nearest spare around that place. So is any cell that a script creates
  itself (the slice's port inverter). ``eco_locate`` leaves spares where they stand.
* A spare counts as out of reach beyond 20 um (Manhattan, cell centres), one pitch of the grid of
  clusters. A kind with no free spare within reach is a miss: the cell is added, the report gets
  a ``FAIL`` line with the nearest spare and its distance, and the run exits non-zero.
* The run compares every instance with the database it read. Any cell added, removed, moved or
  given another master fails it. The top's slices, rebuilt on the view with the ``nonfinite``
  pin, keep their place and outline and pass.

At the statistics unit the run times the slow corner only (SS libraries with the regfile view,
``constraints/smb_stats_func.sdc``, ideal clocks, ``estimate_parasitics -placement``) once
before the scripts and once after. ``SPARE_MAP_NEW_CELLS=1`` runs the scripts as release 1.0
did, with new cells where ``eco_place`` puts them (not legalized), as the reference for the
cost of the spares.

Every run used two threads, in ``build/sparemap``, on the working tree over 7ae140d. The trial
databases are the spare stage's placed trials, copied from ``build/spares`` into
``build/sparemap/trial11`` (SHA-1 2da453c6 for the statistics unit, 79374116 for the slice,
5ba0f656 for the top). The 1.0 cells for the distance column come from the ECO revision's
``7_close.odb`` of release 1.0. The top's slices were rebuilt on the 1.0 ECO revision's slice
view, which has the ``nonfinite`` pin::

   make spare-map LEVEL=smb_stats BUILD=build/sparemap NUM_CORES=2 \
       SPARE_MAP_ODB=build/sparemap/trial11/smb_stats_3_place.odb SPARE_MAP_REFERENCE=<1.0 ECO 7_close.odb>
   make spare-map LEVEL=smb_top BUILD=build/sparemap NUM_CORES=2 \
       SPARE_MAP_ODB=build/sparemap/trial11/smb_top_3_place.odb SPARE_MAP_REFERENCE=<1.0 ECO 7_close.odb> \
       ECO_SLICE_LEF=<1.0 ECO slice view>

What the 1.0 ECOs used
----------------------

The counts come from the closing stages' change lists and the masters in the 1.0 ECO
databases. Hold and wire buffers of the closing stages are not ECO logic and are left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Flops
   * - ``smb_stats``
     - LVT: 10 OR5x1, 4 AND4x1, 2 OR3x1, 1 AND5x1, 1 NOR2x1, 1 NAND2x1, 1 AND2x2 (20)
     - none
   * - ``smb_slice``
     - RVT: 4 AND4x1, 1 AO22x1, 1 NAND3x1, 1 NOR2x1, 1 INVx2 (8)
     - 1 SDFHx1 LVT on ``clk``
   * - ``smb_top``
     - LVT: 7 INVx1, 4 AO31x2, 4 AOI21x1, 3 NAND2x1, 2 AND4x1, 2 AND2x2, 2 NOR2x1, 2 OA21x2,
       1 OA31x2, 1 OR2x2, 1 BUFx2 (29)
     - 9 SDFHx1 LVT, 5 on ``clk`` and 4 on ``hclk``

Fit
---

Statistics unit. All 20 gates of ECO 1 took spares of their own master, so no drive strength
changed. Each spare stands 1.9 to 9.6 um from the mean of its nets. They stand 9.9 to 35.1 um
from the 1.0 cells, because the trial placed the loop further north: the ECO 1 clusters are
centred at y = 101 um, the 1.0 cells stood at y = 70 to 92 um.

.. list-table::
   :header-rows: 1

   * - Site
     - Kind (LVT)
     - Free
     - Taken
   * - ``eco1_max_select``
     - AND5 / AND4 / OR5 / OR3
     - 2 / 6 / 16 / 4
     - 1 / 2 / 6 / 2
   * - ``eco1_operand``
     - AND4 / OR5 / NOR2 / NAND2 / AND2
     - 2 / 4 / 2 / 2 / 2
     - 2 / 4 / 1 / 1 / 1

Slice. All 8 gates and the flop of ECO 2 took spares of their own master, 0.4 to 7.9 um from
the mean of their nets and 0.7 to 13.6 um from the 1.0 cells. The site ``eco2_exponent`` gave
4 of its 8 AND4 and 1 of 2 AO22, and ``eco2_nonfinite`` 1 of 2 each of NAND3, NOR2, INVx2
and SDFH. The port inverter, which the script creates itself, went onto
``spare_eco2_nonfinite_0_2``.

Top. 31 of the 38 cells took spares and 7 gates missed at 20 um, so the mapping of the top
fails. All 9 flops fit: the 5 on ``clk`` took 5 of the 10 flops of ``eco2_clear_core``, and
the 4 on ``hclk`` 4 of the 8 of ``eco2_clear_fabric``. The mapped cells stand 0.1 to 19.4 um
from the mean of their nets. Two inverters took INVx2 spares of the grid for INVx1.

.. list-table::
   :header-rows: 1

   * - Site
     - Kind (LVT)
     - Free
     - Taken
   * - ``eco2_clear_core``
     - SDFH (``clk``) / AO31 / AOI21 / INV / AND4 / NOR2
     - 10 / 8 / 8 / 10 / 2 / 2
     - 5 / 4 / 0 / 2 / 0 / 0
   * - ``eco2_clear_fabric``
     - SDFH (``hclk``) / NAND2 / AND2 / OA21 / OA31 / AND4 / INV / NOR2 / OR2
     - 8 / 6 / 4 / 4 / 2 / 2 / 4 / 2 / 2
     - 4 / 3 / 2 / 2 / 1 / 1 / 1 / 1 / 0
   * - grid
     - AOI21 / INV / NOR2 / BUF
     - 123 / 246 / 246 / 123
     - 1 / 2 / 1 / 1

Two misses show a site without a cluster. ``u_ahb_regs/clear_write_1`` (AND4) and
``u_ahb_regs/clear_write_any`` (OR2) belong beside the write decode near the ``hwdata`` pins,
at x = 30 um. The nearest free AND4 and OR2 in LVT stand in ``eco2_clear_fabric``, 45.2 and
42.6 um away, and the grid holds neither kind::

   FAIL: u_ahb_regs/clear_write_1_gate: no free AND4 LVT spare within 20.0 um of (29.64, 219.04), nearest spare_eco2_clear_fabric_1_8 at 45.2 um
   FAIL: u_ahb_regs/clear_write_any_gate: no free OR2 LVT spare within 20.0 um of (30.79, 219.88), nearest spare_eco2_clear_fabric_3_7 at 42.6 um

The other five (three AOI21 ``nonfinite_seen_next`` and two INV ``nonfinite_inverted``) miss
on reach, not on count. The script taps ``core_reset`` at the tree net whose driver is nearest
``u_clear_core/flags``, which in the trial is ``place2338`` at (104.9, 161.3) um, 87 um away. That
pulls the mean of each AOI21's nets to about (83.5, 198.5) um, and the 8 AOI21 of
``eco2_clear_core``, none of them taken, stand 21 to 26 um from there. The inverters wait for
their place, which ``eco_place`` puts on their AOI21, and follow. With a reach of 25 um four
misses remain (the two AOI21 at 25.4 and 26.1 um and the two decode gates), and with 50 um all
38 cells map, the farthest 46.3 um from its 1.0 cell.

The full tables are in ``excerpts/spare_map_smb_stats.txt``, ``excerpts/spare_map_smb_slice.txt``
and ``excerpts/spare_map_smb_top.txt``.

Spare flops on their leaves and chains
--------------------------------------

The trials are placed databases without a clock tree, so the leaf that a flop joins is the
clock net of its neighbour, here the root net ``clk``. On a routed database it is the
neighbour's leaf net. Every input of a spare flop, CLK among them, rests on its cluster's
TIELO, and all four are cut from it.

.. list-table::
   :header-rows: 1

   * - ECO flop
     - Spare
     - Ties cut
     - Clock net (sinks)
     - Chain
   * - ``nonfinite$_SDFF_PP0_`` (slice)
     - ``spare_eco2_nonfinite_1_3``
     - CLK, SE, D, SI from ``spare_eco2_nonfinite_1_low``
     - ``clk`` (1,250 to 1,251)
     - after ``g_serial.rounded_low[3]``, before ``u_outbuf/g_entry[13].entry_data[20]``
   * - ``u_clear_core/nonfinite_seen[0]`` (top)
     - ``spare_eco2_clear_core_1_1``
     - CLK, SE, D, SI from ``spare_eco2_clear_core_1_low``
     - ``clk`` (693 to 694)
     - after ``u_clear_core/flags``, before ``u_clear_core/request_seen``
   * - ``u_clear_core/nonfinite_seen[1]``
     - ``spare_eco2_clear_core_1_2``
     - the same four from ``spare_eco2_clear_core_1_low``
     - ``clk`` (694 to 695)
     - after ``u_clear_core/request_seen``, before ``u_clear_core/clear_acknowledge``
   * - ``u_clear_core/nonfinite_seen[2]``
     - ``spare_eco2_clear_core_2_0``
     - the same four from ``spare_eco2_clear_core_2_low``
     - ``clk`` (695 to 696)
     - after ``u_clear_core/u_request_sync/sync_out``, before ``u_core_status/rows_gray[15]``
   * - ``u_clear_core/nonfinite_seen[3]``
     - ``spare_eco2_clear_core_3_0``
     - the same four from ``spare_eco2_clear_core_3_low``
     - ``clk`` (696 to 697)
     - after ``u_clear_core/clear_acknowledge``, before ``u_clear_core/u_request_sync/sync_out``
   * - ``u_clear_core/nonfinite_flag``
     - ``spare_eco2_clear_core_0_1``
     - the same four from ``spare_eco2_clear_core_0_low``
     - ``clk`` (697 to 698)
     - after ``u_core_status/rows_gray[15]``, before ``u_core_status/rows_gray[14]``
   * - ``u_ahb_regs/u_status_sync/stage1[3]``
     - ``spare_eco2_clear_fabric_1_0``
     - the same four from ``spare_eco2_clear_fabric_1_low``
     - ``hclk`` (93 to 94)
     - after ``u_ahb_regs/u_status_sync/stage1[2]``, before ``u_ahb_regs/u_status_sync/stage1[1]``
   * - ``u_ahb_regs/u_status_sync/sync_out[3]``
     - ``spare_eco2_clear_fabric_3_0``
     - the same four from ``spare_eco2_clear_fabric_3_low``
     - ``hclk`` (94 to 95)
     - after ``u_ahb_regs/u_status_sync/sync_out[2]``, before ``u_clear_fabric/pending``
   * - ``u_clear_fabric/pending[1]``
     - ``spare_eco2_clear_fabric_3_1``
     - the same four from ``spare_eco2_clear_fabric_3_low``
     - ``hclk`` (95 to 96)
     - after ``u_clear_fabric/pending``, before ``u_ahb_regs/hrdata[0]``
   * - ``u_clear_fabric/clear_mask[1]``
     - ``spare_eco2_clear_fabric_0_1``
     - the same four from ``spare_eco2_clear_fabric_0_low``
     - ``hclk`` (96 to 97)
     - after ``u_clear_fabric/clear_mask``, before ``u_ahb_regs/u_status_sync/sync_out[0]``

ECO 1 timing
------------

The branch meets setup at SS on placement parasitics, with +30.4 ps on the spares against
+38.1 ps as new cells. It is now the worst path of the unit. The spares cost 7.7 ps. The
larger loss comes before the edit: the 1.1 trial netlist has 145 ps less slack into the
operand registers than the 1.0 placement, and 152 ps less on the loop itself.

.. list-table::
   :header-rows: 1

   * - Setup slack at SS (ps)
     - 1.0 placement, new cells
     - 1.1 trial, base
     - 1.1 trial, new cells
     - 1.1 trial, spares
   * - Loop registers to loop registers
     - +471.1
     - +325.0
     - +320.6
     - +318.8
   * - Any start to the loop registers
     - +320.8
     - +196.3
     - +191.9
     - +190.1
   * - Any start to ``u_scale/operand_smaller*``
     - +151.9
     - +215.0
     - +38.1
     - +30.4
   * - Through the ECO cells
     - +151.9
     - none
     - +38.1
     - +30.4
   * - Whole unit
     - +13.1 (estimate)
     - +93.0 (estimate)
     - +38.1
     - +30.4

The 1.0 column is the same run with ``SPARE_MAP_NEW_CELLS=1`` on the 1.0 base's
``3_place.odb`` (base figures there: loop +476.9, into the operand registers +359.9). The worst
path through the spares runs from ``u_scale/compare_select[0]`` through five of them::

   Fanout    Cap   Slew  Delay   Time   Description
       46   40.2  173.7   78.2  845.6 ^ u_scale/_18557_/Y (INVx3_ASAP7_75t_L)
        2    2.9   26.2   38.7  981.5 v u_scale/_19073_/Y (OA21x2_ASAP7_75t_R)
        1    1.5   28.1   60.0 1041.5 v spare_eco1_operand_0_3/Y (OR5x1_ASAP7_75t_L)
        1    2.1   33.5   60.6 1102.2 v spare_eco1_max_select_0_7/Y (OR5x1_ASAP7_75t_L)
        1    1.0   24.0   17.5 1119.7 ^ spare_eco1_operand_0_7/Y (NOR2x1_ASAP7_75t_L)
        1    0.7   13.9   10.6 1130.3 v spare_eco1_operand_0_8/Y (NAND2x1_ASAP7_75t_L)
        1    2.9   19.6   29.2 1159.5 v spare_eco1_operand_0_10/Y (AND2x2_ASAP7_75t_L)
                         -24.2 1190.8   library setup time
                                 30.4   slack (MET)

The compare ahead of the select is deeper in the trial netlist. On the 1.0 placement the select
drives its loads at 708.1 ps, after 10 cells from ``compare_select``. In the trial it does so at
845.6 ps, after 16 cells, two MAJ gates among them. At release 1.0 the routed branch read
+119.8 ps against +151.9 ps here on placement estimates, so a loss of about 30 ps from placement
to the routed database would leave the mapped branch near zero. The margin that the plan keeps
on this path for ECO 1 has to be restored in the 1.1 netlist before the rebuild, because the
spares themselves cost only 7.7 ps.

Check of the mapping
--------------------

``make spare-map-bad LEVEL=smb_stats`` removed the two AND5 spares of the ECO 1 site from a copy
of the trial (``tests/cases/spare_map_no_and5.tcl``). The grid has no AND5, so the mapping
stopped with a non-zero exit and::

   FAIL: masked_row_larger_ones_0_gate: no free AND5 LVT spare left, 0 free before the edit

On the full run's placements
----------------------------

``make spare-map`` was run again (two threads) on the placed partitions of the full run from a
clean clone of 3fec289, whose spare stage is the committed one. ECO 1 took 20 of 20 gates on
spares of the same master, 1.9 to 9.6 um from their nets, and the slice's ECO 2 took its 8 gates
and its flop, with the same timing as on the trial: the branch into
``u_scale/operand_smaller[31]`` at +30.4 ps, the loop registers at +318.8 ps and +190.1 ps
(``runs/excerpts/spare_map_smb_*_full_run.txt``).

On that run's placed top, which has the write-decode site, 36 of the 38 cells of the top's ECO 2
mapped, and the run failed on two, each just beyond the reach of 20 um:

.. code-block:: text

   FAIL: hwdata_1_buffered_gate: no free BUF LVT spare within 20.0 um of (34.14, 223.72), nearest spare_grid_122_9 at 21.0 um
   FAIL: u_clear_fabric/pending_next_1_gate: no free OA21 LVT spare within 20.0 um of (50.67, 221.40), nearest spare_eco2_clear_fabric_1_8 at 21.5 um

The write-decode site holds no BUFx2 and no OA21. These two stay listed misses of the 1.1 base,
which that run fixed; adding them to the site is a flow change, and goes with the next base.

Open items
----------

* The max-select compare of the 1.1 netlist. ECO 1 fits on the spares, but its branch keeps
  only +30.4 ps on placement estimates. The synthesis of the select and its compare was not
  changed in this release.
* The top's spares. On the full run's placed top, the buffer of ``hwdata[1]`` and the OA21 of
  ``pending_next_1`` found their nearest spares at 21.0 and 21.5 um, beyond the 20 um reach.
  The AOI21 and INV misses of the trial did not recur there.

Not run
-------

* Timing of the slice and the top after the mapping. Only ECO 1's branch was timed.
* Routing, clock tree and the fast corner. Hold, slew and setup with extracted parasitics
  were not checked on a mapped database.
* Equivalence of a mapped netlist with the ECO RTL. The spares keep their ``spare_*`` names, so
  a proof must match registers by their connections or rename them.
