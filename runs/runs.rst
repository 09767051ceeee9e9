Runs
====

A figure marked "(estimate)" rests on the SRAMs' Liberty views, which exist at the typical corner
only and are derated by 10% (specification, section Clocks).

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
     - -2.93 (estimate)
     - not run
     - not run
     - 7,680
   * - trial placement
     - snapshot of 06:10
     - ``smb_stats``
     - placement
     - +22.48
     - 0
     - -18.35 (estimate)
     - not run
     - not run
     - 6,096
   * - trial placement
     - snapshot of 06:10
     - ``smb_top``
     - placement
     - +232.84
     - 0
     - +1.50 (estimate)
     - not run
     - not run
     - 93,262
   * - trial placement, one lane
     - commit 7479767
     - ``smb_slice``
     - placement
     - +55.16 (estimate)
     - 0 (estimate)
     - -2.10 (estimate)
     - not run
     - not run
     - 5,821
   * - trial placement, one lane
     - commit 7479767
     - ``smb_stats``
     - placement
     - +14.65 (estimate)
     - 0 (estimate)
     - -18.67 (estimate)
     - not run
     - not run
     - 6,096
   * - trial placement, one lane
     - commit 7479767
     - ``smb_top``
     - placement
     - +238.85 (estimate)
     - 0 (estimate)
     - +1.48 (estimate)
     - not run
     - not run
     - 72,348
   * - first full pass
     - flow of 27d8b9c
     - ``smb_slice``
     - GDS, sign-off
     - +40.9 (estimate)
     - 0 (estimate)
     - +5.4 (estimate)
     - 0
     - 0
     - 6,108
   * - first full pass
     - flow of 27d8b9c
     - ``smb_stats``
     - GDS, sign-off
     - +29.8 (estimate)
     - 0 (estimate)
     - -9.9
     - 0
     - 0
     - 6,335
   * - first full pass
     - flow of fbc9792
     - ``smb_top``
     - GDS, sign-off
     - +154.6 (estimate)
     - 0 (estimate)
     - -15.7
     - 0
     - 0
     - 1,542 (own cells)
   * - second full pass
     - flow of 365c942
     - ``smb_slice``
     - GDS, sign-off
     - +37.3 (estimate)
     - 0 (estimate)
     - +2.9 (estimate)
     - 0
     - 0
     - 6,076
   * - second full pass
     - flow of 365c942
     - ``smb_stats``
     - GDS, sign-off
     - +32.7 (estimate)
     - 0 (estimate)
     - +1.6 (estimate)
     - 0
     - 0
     - 6,313
   * - second full pass
     - flow of 365c942
     - ``smb_top``
     - GDS, sign-off
     - +164.8 (estimate)
     - 0 (estimate)
     - -4.4
     - 0
     - 0
     - 1,695 (own cells)
   * - closing ECO
     - flow of 365c942, closing stage
     - ``smb_top``
     - ``7_close``, timing and clock sign-off
     - +165.3 (estimate)
     - 0 (estimate)
     - +5.0 (estimate)
     - not read
     - not run
     - not read
   * - third full pass
     - flow of 8dd5f49, frozen outline
     - ``smb_slice``
     - GDS, sign-off
     - +45.6 (estimate)
     - 0 (estimate)
     - +1.0 (estimate)
     - 0
     - 0
     - 6,069
   * - third full pass
     - flow of 8dd5f49, frozen outline
     - ``smb_stats``
     - GDS, sign-off
     - +33.8 (estimate)
     - 0 (estimate)
     - +4.2 (estimate)
     - 0
     - 0
     - 6,314
   * - third full pass
     - flow of 3794334, frozen outline
     - ``smb_top``
     - GDS, sign-off stopped in DRC
     - not read
     - not read
     - -10.0
     - 0
     - not read
     - not read
   * - third full pass, closed
     - 3794334, closing stage of 2699201
     - ``smb_top``
     - ``7_close``, sign-off
     - +121.0 (estimate)
     - 0 (estimate)
     - +4.0 (estimate)
     - 0
     - 0
     - 1,584 (own cells)
   * - chains stitched by clock leaf
     - flow of 1de8242, frozen outline
     - ``smb_stats``
     - GDS, sign-off
     - +22.1
     - 0
     - +1.0
     - 0
     - 0
     - 6,242
   * - ``make signoff``, clean clone
     - 6e5758c
     - ``smb_slice``
     - GDS, sign-off
     - +43.9 (estimate)
     - 0 (estimate)
     - +2.2 (estimate)
     - 0
     - 0
     - 6,082
   * - ``make signoff``, clean clone
     - 6e5758c
     - ``smb_stats``
     - GDS, sign-off
     - +28.5 (estimate)
     - 0 (estimate)
     - +3.1 (estimate)
     - 0
     - 0
     - 6,313
   * - ``make signoff``, clean clone
     - 6e5758c
     - ``smb_top``
     - ``7_close``, sign-off
     - +146.3 (estimate)
     - 0 (estimate)
     - +12.4 (estimate)
     - 0
     - 0
     - 1,581 (own cells)
   * - ECO 1 on the third pass
     - closing stage of 675543c
     - ``smb_stats_eco``
     - ``7_close``, sign-off
     - +33.7 (estimate)
     - 0 (estimate)
     - +4.9 (estimate)
     - 0
     - 0
     - 6,317
   * - ECO 2 on the third pass
     - closing stage of ff48927
     - ``smb_slice_eco``
     - ``7_close``, sign-off
     - +45.6 (estimate)
     - 0 (estimate)
     - +5.3 (estimate)
     - 0
     - 0
     - 6,071
   * - ECO 2 on the third pass
     - closing stage of afa0105
     - ``smb_top_eco``
     - ``7_close``, sign-off failed (slew, routing)
     - not read
     - not read
     - not read
     - 0
     - 9 router markers in sign-off
     - not read
   * - chains stitched by clock leaf
     - flow of 8ef13a7, frozen outline
     - ``smb_slice``
     - GDS, sign-off (fails ``record`` on wire length)
     - +42.8
     - 0
     - +3.0
     - 0
     - 0
     - 6,017

   * - chains stitched by clock leaf, full run
     - clean clone of df1c364
     - ``smb_slice``
     - GDS, sign-off
     - +42.8 (estimate)
     - 0 (estimate)
     - +3.0 (estimate)
     - 0
     - 0
     - 3,208 (cells)
   * - chains stitched by clock leaf, full run
     - clean clone of df1c364
     - ``smb_stats``
     - GDS, sign-off
     - +22.1 (estimate)
     - 0 (estimate)
     - +1.0 (estimate)
     - 0
     - 0
     - 5,774 (cells)
   * - chains stitched by clock leaf, full run
     - df1c364, closing stage of 3f04314
     - ``smb_top``
     - ``7_close``, sign-off failed (hold at FF)
     - +165.0 (estimate)
     - 0 (estimate)
     - -1.6
     - 0
     - 0
     - 1,588 (own cells)
   * - chains stitched by clock leaf, top closed again
     - df1c364, closing stage of 945ae82
     - ``smb_top``
     - ``7_close``, sign-off
     - +165.0 (estimate)
     - 0 (estimate)
     - +14.2 (estimate)
     - 0
     - 0
     - 1,589 (own cells)
   * - top closed with the clock balance
     - df1c364, closing stage of 7904eb5
     - ``smb_top``
     - ``7_close``, sign-off
     - +163.7 (estimate)
     - 0 (estimate)
     - +12.4 (estimate)
     - 0
     - 0
     - 1,588 (own cells)
   * - ECO revision on the clock-balanced base
     - ECO 1, closing stage of 945ae82
     - ``smb_stats_eco``
     - ``7_close``, sign-off
     - +22.1 (estimate)
     - 0 (estimate)
     - +5.4 (estimate)
     - 0
     - 0
     - 6,244
   * - ECO revision on the clock-balanced base
     - ECO 2, closing stage of d7a7d77
     - ``smb_slice_eco``
     - ``7_close``, sign-off
     - +42.8 (estimate)
     - 0 (estimate)
     - +5.3 (estimate)
     - 0
     - 0
     - 6,019
   * - ECO revision on the clock-balanced base
     - ECO 2, closing stage of 7904eb5 and its second pass at 4036525
     - ``smb_top_eco``
     - ``7_close``, sign-off (open: one slew miss)
     - +163.0 (estimate)
     - 0 (estimate)
     - +13.4 (estimate)
     - 0
     - 0
     - 1,597.6 (own cells)
   * - release run, base revision
     - clean clone of b16c3ed
     - ``smb_slice``
     - GDS, sign-off
     - +42.8 (estimate)
     - 0 (estimate)
     - +3.0 (estimate)
     - 0
     - 0
     - 3,208 (cells)
   * - release run, base revision
     - clean clone of b16c3ed
     - ``smb_stats``
     - GDS, sign-off
     - +22.1 (estimate)
     - 0 (estimate)
     - +1.0 (estimate)
     - 0
     - 0
     - 5,774 (cells)
   * - release run, base revision
     - clean clone of b16c3ed
     - ``smb_top``
     - ``7_close``, sign-off
     - +163.7 (estimate)
     - 0 (estimate)
     - +12.4 (estimate)
     - 0
     - 0
     - 1,588 (own cells)
   * - release run, ECO revision
     - clean clone of b16c3ed
     - ``smb_slice_eco``
     - ``7_close``, sign-off
     - +42.8 (estimate)
     - 0 (estimate)
     - +5.3 (estimate)
     - 0
     - 0
     - 3,210 (cells)
   * - release run, ECO revision
     - clean clone of b16c3ed
     - ``smb_stats_eco``
     - ``7_close``, sign-off
     - +22.1 (estimate)
     - 0 (estimate)
     - +5.4 (estimate)
     - 0
     - 0
     - 5,776 (cells)
   * - release run, ECO revision
     - clean clone of b16c3ed, sign-off at 2b1c177
     - ``smb_top_eco``
     - ``7_close``, sign-off
     - +162.9 (estimate)
     - 0 (estimate)
     - +13.4 (estimate)
     - 0
     - 0
     - 1,598 (own cells)
   * - 1.1 trial placement, flat arithmetic and spares
     - working tree over 0bda026
     - ``smb_stats``
     - placement
     - +93.0 (estimate)
     - 0 (estimate)
     - -20.1 (estimate)
     - not run
     - not run
     - 3,971 (cells)
   * - 1.1 trial placement, flat arithmetic, 18-word store and spares
     - working tree over 0bda026
     - ``smb_slice``
     - placement
     - +89.1 (estimate)
     - 0 (estimate)
     - -1.5 (estimate)
     - not run
     - not run
     - 2,290 (cells)
   * - closing stage, rules lifted (slice's 1.0 ECO)
     - 3fec289 on the 1.0 databases
     - ``smb_slice_eco``
     - ``7_close``, own extraction
     - +42.8 (estimate)
     - 0 (estimate)
     - +5.3 (estimate)
     - not run
     - 0 router markers
     - not read
   * - closing stage, rules lifted (statistics unit's 1.0 ECO)
     - 3fec289 on the 1.0 databases
     - ``smb_stats_eco``
     - ``7_close``, own extraction
     - +22.1 (estimate)
     - 0 (estimate)
     - +5.4 (estimate)
     - not run
     - 0 router markers
     - not read
   * - first full run on the 1.1 flow
     - clean clone of 3fec289
     - ``smb_slice``
     - ``6_final``, sign-off (OPEN: ``rebuilt``)
     - +62.6
     - 0
     - +4.1 (estimate)
     - 0
     - 0
     - 2,461 (cells)
   * - first full run on the 1.1 flow
     - clean clone of 3fec289
     - ``smb_stats``
     - ``6_final``, sign-off (OPEN: ``rebuilt``)
     - +67.1
     - 0
     - +2.1
     - 0
     - 0
     - 4,122 (cells)
   * - first full run on the 1.1 flow, ECO revision
     - clean clone of 3fec289
     - ``smb_slice_eco``
     - ``7_close``, sign-off (OPEN: ``rebuilt``)
     - +62.6
     - 0
     - +6.0
     - 0
     - 0
     - not read
   * - first full run on the 1.1 flow
     - clean clone of 3fec289
     - ``smb_top``
     - ``7_close``, sign-off (FAIL: ``crossings``, ``constrained``)
     - +121.6 (estimate)
     - 0 (estimate)
     - +11.4 (estimate)
     - 0
     - 0
     - 1,814 (own cells)
   * - second full run on the 1.1 flow
     - clean clone of c04d162
     - ``smb_slice``
     - ``6_final``, sign-off (OPEN: ``rebuilt``)
     - +62.6
     - 0
     - +4.1 (estimate)
     - 0
     - 0
     - 2,461 (cells)
   * - second full run on the 1.1 flow
     - clean clone of c04d162
     - ``smb_stats``
     - ``6_final``, sign-off (OPEN: ``rebuilt``)
     - +67.1
     - 0
     - +2.1
     - 0
     - 0
     - 4,122 (cells)
   * - second full run on the 1.1 flow
     - clean clone of c04d162
     - ``smb_top``
     - ``7_close``, sign-off (OPEN: ``rebuilt``, ``levels``)
     - +129.7
     - 0
     - +14.9
     - 0
     - 0
     - 1,814 (own cells)
   * - second full run on the 1.1 flow, ECO revision
     - clean clone of c04d162
     - ``smb_slice_eco``
     - ``7_close``, sign-off (OPEN: ``rebuilt``)
     - +62.6
     - 0
     - +6.0
     - 0
     - 0
     - 2,462 (cells)
   * - second full run on the 1.1 flow, ECO revision
     - clean clone of c04d162
     - ``smb_stats_eco``
     - ``7_close``, sign-off (OPEN: ``rebuilt``)
     - +27.3
     - 0
     - +5.4 (estimate)
     - 0
     - 0
     - 4,124 (cells)
   * - second full run on the 1.1 flow, ECO revision
     - clean clone of c04d162
     - ``smb_top_eco``
     - ``7_close``, sign-off (OPEN: ``rebuilt``, ``levels``)
     - +128.1
     - 0
     - +14.8
     - 0
     - 0
     - 1,823 (own cells)
   * - release 1.1 run
     - clean clone of 18fec83
     - ``smb_slice``
     - ``6_final``, sign-off under ``--release`` (PASS)
     - +62.6
     - 0
     - +4.1 (estimate)
     - 0
     - 0
     - 2,461 (cells)
   * - release 1.1 run
     - clean clone of 18fec83
     - ``smb_stats``
     - ``6_final``, sign-off under ``--release`` (PASS)
     - +67.1
     - 0
     - +2.1
     - 0
     - 0
     - 4,122 (cells)
   * - release 1.1 run
     - clean clone of 18fec83
     - ``smb_top``
     - ``7_close``, sign-off under ``--release`` (PASS)
     - +129.7
     - 0
     - +14.9
     - 0
     - 0
     - 1,814 (own cells)
   * - release 1.1 run, ECO revision
     - clean clone of 18fec83
     - ``smb_slice_eco``
     - ``7_close``, sign-off under ``--release`` (PASS)
     - +62.6
     - 0
     - +6.0
     - 0
     - 0
     - 2,462 (cells)
   * - release 1.1 run, ECO revision
     - clean clone of 18fec83
     - ``smb_stats_eco``
     - ``7_close``, sign-off under ``--release`` (PASS)
     - +27.3
     - 0
     - +5.4 (estimate)
     - 0
     - 0
     - 4,124 (cells)
   * - release 1.1 run, ECO revision
     - clean clone of 18fec83
     - ``smb_top_eco``
     - ``7_close``, sign-off under ``--release`` (PASS)
     - +128.1
     - 0
     - +14.8
     - 0
     - 0
     - 1,823 (own cells)
   * - full run on the 1.2 changes
     - clean clone of ae0c7b6
     - ``smb_slice``
     - ``6_final``, sign-off under ``--release`` (PASS)
     - +55.9
     - 0
     - +2.0 (estimate)
     - 0
     - 0
     - 2,471 (cells)
   * - full run on the 1.2 changes
     - clean clone of ae0c7b6
     - ``smb_stats``
     - ``6_final``, sign-off under ``--release`` (PASS)
     - +86.3
     - 0
     - +1.6 (estimate)
     - 0
     - 0
     - 4,127 (cells)
   * - full run on the 1.2 changes
     - 7994d26
     - ``smb_top``
     - ``7_close``, sign-off (PASS, ``--record`` again)
     - +146.7
     - 0
     - +14.8
     - 0
     - 0
     - 1,800 (own cells)
   * - full run on the 1.2 changes, ECO revision
     - clean clone of ae0c7b6
     - ``smb_slice_eco``
     - ``7_close``, sign-off (PASS)
     - +55.9
     - 0
     - +5.2 (estimate)
     - 0
     - 0
     - 2,472 (cells)
   * - full run on the 1.2 changes, ECO revision
     - clean clone of ae0c7b6
     - ``smb_stats_eco``
     - ``7_close``, sign-off (PASS)
     - +53.2
     - 0
     - +5.2
     - 0
     - 0
     - 4,129 (cells)
   * - full run on the 1.2 changes, ECO revision
     - 9b064aa
     - ``smb_top_eco``
     - ``7_close``, sign-off (PASS)
     - +146.8
     - 0
     - +15.5
     - 0
     - 0
     - 1,809 (own cells)
   * - release 1.2 run
     - clean clone of 3876475
     - ``smb_slice``
     - ``6_final``, sign-off under ``--release`` (PASS)
     - +55.9
     - 0
     - +2.0 (estimate)
     - 0
     - 0
     - 2,471 (cells)
   * - release 1.2 run
     - clean clone of 3876475
     - ``smb_stats``
     - ``6_final``, sign-off under ``--release`` (PASS)
     - +86.3
     - 0
     - +1.6 (estimate)
     - 0
     - 0
     - 4,127 (cells)
   * - release 1.2 run
     - clean clone of 3876475
     - ``smb_top``
     - ``7_close``, sign-off under ``--release`` (PASS)
     - +146.7
     - 0
     - +14.8
     - 0
     - 0
     - 1,800 (own cells)
   * - release 1.2 run, ECO revision
     - clean clone of 3876475
     - ``smb_slice_eco``
     - ``7_close``, sign-off under ``--release`` (PASS)
     - +55.9
     - 0
     - +5.2 (estimate)
     - 0
     - 0
     - 2,472 (cells)
   * - release 1.2 run, ECO revision
     - clean clone of 3876475
     - ``smb_stats_eco``
     - ``7_close``, sign-off under ``--release`` (PASS)
     - +53.2
     - 0
     - +5.2
     - 0
     - 0
     - 4,129 (cells)
   * - release 1.2 run, ECO revision
     - clean clone of 3876475
     - ``smb_top_eco``
     - ``7_close``, sign-off under ``--release`` (PASS)
     - +146.8
     - 0
     - +15.5
     - 0
     - 0
     - 1,809 (own cells)

From the first full pass on, WNS and hold WNS are sign-off's worst over its corners (SS, TT and
FF, propagated clocks, extracted parasitics), DRC counts the kit's deck, and area is the routed
cell area with the macros.

Records:

* ``2026-12-24-trial-netlist.rst``: cell counts, ``LANES``, the SLVT share and the trial
  placements of every level.
* ``2026-12-24-first-clock-tree.rst``: the two-lane partitions through the clock tree and
  global route, and the pin and SRAM grid faults that stopped detailed routing.
* ``2026-12-24-bench-strength.rst``: mutants caught before and after the sensitized vectors.
* ``2026-12-24-first-full-pass.rst``: every level to GDS and through the whole sign-off.
* ``2026-12-25-second-full-pass.rst``: the rebuilt levels, the rebalanced top clock and the
  ``make signoff`` rehearsal.
* ``2026-12-25-flat-shift-timing.rst``: the clock gate arcs that left gated registers untimed
  in flat shift-mode timing, and the corrected check at SS, TT and FF.
* ``2026-12-25-bench-survivors.rst``: the statistics unit's own bench, the output store peak and
  the faults that the bench checks reject.
* ``2026-12-25-eco-bench-cases.rst``: the ECO revision's bench cases, its register map in the
  testbench and the planted faults that the new cases reject.
* ``2026-12-25-closing-eco.rst``: the closing stage on the second pass's top, hold and clock
  slew repaired, and the nets that it routed again.
* ``2026-12-25-frozen-outlines.rst``: every level at the frozen outlines, the port budgets
  derived again, the placement-region clock taps, the closed top and the flat checks.
* ``2026-12-25-max-select-loop.rst``: the max-select loop's routed slack at SS before and after
  ECO 1, and the placement of the new gates beside it.
* ``2026-12-25-clean-signoff.rst``: ``make signoff`` of the base revision from a clean clone,
  its step times and the figures recorded in ``signoff.csv``.
* ``2026-12-25-eco-revision.rst``: both ECOs on the third pass's routed databases, the closing
  stage's faults that they found and the sign-off of each level.
* ``2026-12-25-stats-utilization.rst``: the statistics unit's clock tree and hold buffers, and
  its scan chains stitched again by clock leaf, which brought its routed utilization to 49.7%.
* ``2026-12-25-slice-utilization.rst``: the slice's hold buffers, and its scan chains stitched
  again by clock leaf with the script that both partitions now share, which brought its routed
  utilization to 45.6%.
* ``2026-12-25-restitched-full-run.rst``: ``make signoff`` from a clean clone with the chains
  stitched by clock leaf, the top closed again after the closing stage read the level's own
  constraints, the flat clock skew at SS, and the closing stage's marker handling.
* ``2026-12-26-clock-balance.rst``: the top's clock balanced on sign-off's parasitics in its
  closing stage, which passes the flat clock check, the base's release views, and the ECO
  revision on that base.
* ``2026-12-26-release-run.rst``: release 1.0, ``make signoff`` of both revisions from a clean
  clone of b16c3ed in three parts, the last at 2b1c177 with the ECO top's release views
  renewed: every level of both revisions signed off, also under ``--release``; the cause of the
  ECO top's slew miss found again, and the closing stage's split of such a net.

* ``2026-12-27-output-store.rst``: the output store of 18 words, its credit arithmetic, the
  store peak of 18 of 18 and the function checks at every level.
* ``2026-12-27-store-survivors.rst``: the store walk bench that catches the slice's store
  survivor, and why no legal input reaches the other survivors.
* ``2026-12-27-spare-cells.rst``: flat arithmetic synthesis and the spare-cell stage on trial
  placements, cells, tie cells, area and placement timing against 1.0.
* ``2026-12-27-spare-mapping.rst``: both 1.0 ECOs mapped onto the placed spares, and ECO 1's
  branch timed at SS.
* ``2026-12-27-closing-stage-runtime.rst``: the cause of the closing stage's slow region routes
  and its fix, with the slice's and statistics unit's ECO closes before and after.
* ``2026-12-27-full-run.rst``: the first ``make signoff`` on the 1.1 flow, from a clean clone of
  3fec289, with each step's time and the host's load.
* ``2026-12-27-second-full-run.rst``: the second ``make signoff`` on the 1.1 flow, from a clean
  clone of c04d162: 50 of 50 steps passed in 5 h 09 min, each level's sign-off and the flat
  checks of both revisions; its views and ``runs/signoff.csv`` are committed in 01cec89.
* ``2026-12-27-release-run-1.1.rst``: release 1.1, ``make signoff RELEASE=1`` from a clean clone
  of 18fec83: 50 of 50 steps passed in 4 h 32 min, every level of both revisions at SIGNOFF PASS
  under ``--release``, every figure equal to ``runs/signoff.csv``; the flat checks of both
  revisions.
* ``2026-12-28-full-run-1.2.rst``: the 1.2 changes laid out and signed off in both revisions
  from a clean clone of ae0c7b6, in parts after two faults stopped the tops; the top's ECO 2
  edit on the repaired netlist, the top's views against the flat clock check, and the SRAMs'
  derated hold checks met at every level.
* ``2026-12-28-release-run-1.2.rst``: release 1.2, ``make signoff RELEASE=1`` from a clean clone
  of 3876475: 53 of 53 steps passed in 5 h 04 min, every level of both revisions at SIGNOFF PASS
  under ``--release``, every figure equal to ``runs/signoff.csv``; the flat checks of both
  revisions.

``smb_slice_routed.png`` and ``smb_stats_routed.png`` are of the full run with the chains
stitched by clock leaf (the partitions' ``6_final``), ``smb_top_routed.png`` is the top's
``7_close`` of the full run on the 1.2 changes, ``excerpts/worst_paths_*`` are that run's worst
paths, ``excerpts/*balanced*`` hold that top's sign-off summary,
step times and flat checks, and ``excerpts/*restitched*`` hold its sign-off summaries, step times and flat
checks; ``excerpts/*clean*`` hold those of the clean ``make signoff`` run of 6e5758c;
``excerpts/*frozen*`` hold the third pass's sign-off summaries and
``excerpts/*second_full*`` hold the second pass's. The pictures
``smb_top_placed.png``, ``smb_slice_placed.png`` and ``smb_stats_placed.png`` and the excerpts in
``excerpts/`` are of the one-lane trial placement at commit 7479767.
