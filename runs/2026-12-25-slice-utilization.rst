Slice utilization: scan chains stitched by clock leaf
=====================================================

The slice must fit its frozen outline (148.554 x 92.88 um, core 13,280.9 um2) at a utilization
of at most 46%, counted by ``tests/check_floorplan.tcl`` as cells and macros over the core. A
clean build of the flow of 6e5758c on six threads signs off with setup +43.9 ps at SS and hold
+2.2 ps (estimate) at FF, but its floorplan check fails::

   FAIL: utilization 0.461 of 13280.9 um2, limit 0.46

The sum behind that line is 6,121.6 um2 against 6,109.2 um2 allowed, so about 13 um2 of cells
had to go. The outline, the limit and the check stay as they are.

This run rebuilt the slice from the flow of 8ef13a7 on four threads, on a machine that other
builds kept at a load of 13 to 20 on 15 cores. It started from copies of the clean build's
synthesis and floorplan results (``1_*`` and ``2_*``). Their inputs are the same files as in
that build, because the commits since 6e5758c change the ECO and closing flows, the loop
report, the statistics unit's post-tree script and documents, and the slice reads none of them
before the clock tree. The copies were touched in stage order, so that make takes them as newer
than the checkout. Placement and every later stage ran here. The placed database came out
byte for byte the same as the clean build's ``3_place.odb``, so both builds start the tree from
the same placement and the same chains.

Cause
-----

The slice's extra cells beside the logic are of the same kinds as in the statistics unit. In
the clean build's routed database:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Clock buffers
     - 301
     - 79.0
   * - Dummy loads of the tree (inverters)
     - 183
     - 18.1
   * - Clock gates
     - 36
     - 9.5
   * - Hold buffers (BUFx2)
     - 1,672
     - 121.9
   * - Tie cells
     - 2,720
     - 119.0
   * - Flops (SDFH)
     - 2,579
     - 940.1

Repair after the tree found 1,530 endpoints under the 10 ps hold margin, and repair after
global route another 394::

   [INFO RSZ-0046] Found 1530 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2594 hold buffers.

Each hold buffer was followed through any further buffers to the pins that it feeds. Of the
1,672 in the routed database, 1,180 feed a scan input (136 of them also feed logic), 489 a data
input and 3 other logic. The chains are stitched by location after global placement, before the
tree exists, and 1,512 of their 2,575 links joined flops on two different clock leaves. Such a
link loses about 8 ps of hold to the derate on the clock branches that the two flops do not
share (measured on the statistics unit, see its run record "Statistics unit utilization: scan
chains stitched by clock leaf", Cause), and the 10 ps margin then buys it a buffer.

Fix
---

The statistics unit's restitching script moved to ``flow/lib/scan_restitch.tcl``, and both
partitions name it in ``POST_CTS_TCL`` (``flow/smb_stats/config.mk`` and
``flow/smb_slice/config.mk``). It runs after the tree and before hold repair, stitches each chain
again one leaf at a time, writes ``scan_chains.txt`` again and then runs
``flow/lib/post_cts.tcl``. Apart from its comments the script is the same file as the
statistics unit's, so that unit's flow is unchanged. The tree, the hold margin and the top are
unchanged.

In this run the chains changed leaf at 324 links instead of 1,512, the scan links grew from 4.1
to 7.2 mm, and hold repair after the tree found 793 endpoints under the margin instead of
1,530::

   Scan: chain 0 restitched, leaf changes 362 to 64, link length 1146 to 1729 um
   Scan: chain 1 restitched, leaf changes 280 to 83, link length 969 to 1293 um
   Scan: chain 2 restitched, leaf changes 380 to 96, link length 920 to 1917 um
   Scan: chain 3 restitched, leaf changes 490 to 81, link length 1104 to 2233 um
   Scan: 0 buffers without loads removed
   [INFO RSZ-0046] Found 793 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1738 hold buffers.

The chain rules still hold. Every chain keeps its length (645, 645, 645, 644), its first flop
and its last flop, so each still ends on the same register, which is no synchronizer first
stage. The floorplan check traced every chain from ``scan_in`` to ``scan_out`` after the tree
and after routing, and a trace of each chain's order matched the rewritten ``scan_chains.txt``
flop by flop. The top's scan run reads only the chain count, clock and length from that file.

Results
-------

Utilization is the floorplan check's sum on each stage's database, with more decimals. Hold
buffers were counted by name (``hold*``) and followed to their loads.

The clean build's sign-off figures are from its own sign-off report. Clock arrival is
sign-off's mean at the register clock pins in the ``func`` mode. The range beside it comes from
a separate timing run on sign-off's layout and SS parasitics with the slice's functional
constraints, derates included, which reads the same setup slack as sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build
     - This run
   * - Utilization after the tree (``4_cts``)
     - 45.99%
     - 45.53%
   * - Utilization after global route (``5_1_grt``)
     - 46.09%
     - 45.61%
   * - Utilization after routing (``6_final``)
     - 46.09% (6,121.6 um2)
     - 45.61% (6,056.7 um2)
   * - Scan links that change leaf, of 2,575
     - 1,512
     - 324
   * - Endpoints under the hold margin after the tree
     - 1,530
     - 793
   * - Hold buffers inserted after the tree, at global route
     - 2,594, 180
     - 1,738, 146
   * - Hold buffers in ``6_final`` (on scan inputs, on data inputs)
     - 1,672 (1,180, 489)
     - 717 (225, 489)
   * - Hold buffer area in ``6_final``
     - 121.9 um2
     - 52.3 um2
   * - Clock buffers, dummy loads in ``6_final``
     - 301, 183
     - 301, 183
   * - Global route wire length, overflow
     - 129,779 um, 0
     - 131,892 um, 0
   * - Setup WNS at SS, flow after global route
     - +6.5 ps (estimate)
     - +5.6 ps (estimate)
   * - Setup WNS at SS, sign-off
     - +43.9 ps
     - +42.8 ps
   * - Hold WNS at FF, sign-off
     - +2.2 ps (estimate)
     - +3.0 ps
   * - Register clock arrival at SS, sign-off mean
     - 175.5 ps
     - 175.2 ps
   * - Register skew, clock-pin slew at TT, sign-off
     - 40.9 ps, 47.7 ps
     - 42.5 ps, 52.4 ps
   * - Cell area (sign-off), routed wire length, DRC
     - 3,273.1 um2, 96,318 um, 0
     - 3,208.2 um2, 98,813 um, 0
   * - Register clock arrival at SS with derates, range (mean)
     - 171.7 to 215.1 ps (190.7 ps)
     - 170.3 to 215.2 ps (190.5 ps)
   * - Detailed routing time, router violations
     - 54 minutes, 0
     - 53 minutes on four threads, 0

The utilization fell by 0.48 points, and the routed cell area is 52.5 um2 under the limit. The
hold buffers account for 69.6 um2 of the 64.9 um2 saved. The rest of the logic grew by 4.7
um2 in repair. The hold buffers on data inputs are the same 489 in both builds, because the
restitching touches only scan inputs. The repair log counts more hold buffers than the
database holds after the stage (2,594 against 1,493 after the tree in the clean build, 1,738
against 573 here), so the table gives both.

The tree is the same as in the clean build, with the same buffers and SRAM clock taps, because
it was built on the same placement. The register arrival at SS moved by less than 2 ps at
either end.

The setup margin at SS fell by 1.1 ps on the same path as before (``product[30]`` to
``small_1[0]`` in lane 0), which the change does not touch. The worst hold endpoint at FF is now
a scan input that still changes leaf (``g_serial.rounded_low[13]`` to
``u_outbuf/g_entry[18].entry_data[15]``, SI) at +3.0 ps, where the clean build's was an SRAM
input at +2.2 ps (estimate). The clock-pin slew at TT rose by 4.7 ps on the same tree, to 52.4 ps against
the limit of 60 ps.

Sign-off (``signoff run signoff/smb_slice.toml -j 2``, without ``--record``) passed every check
that it ran except ``record``, in 32 minutes::

   PASS  slack        36 of 36 items passed, 1040 s
   PASS  clocks       10 of 10 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 1833 s
   FAIL  record       14 of 15 items passed, 0 s
           fail wire_length_um: 98813, recorded as 96239 (within 1.92e+03)
   SIGNOFF FAIL smb_slice (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

The routed wire length grew by 2.6% over the recorded figure, because the restitched scan links
are longer (7.2 mm against 4.1 mm between flop origins). Every other recorded figure stayed
within its tolerance.

The scan shift simulation (``python3 tests/scan_shift/scan_shift.py smb_slice``) flushed all four
restitched chains on the final netlist::

   SCAN SHIFT PASS smb_slice: 4 chains, 43 s

What failed or was not checked
------------------------------

* Sign-off fails on ``record``. The slice's row in ``runs/signoff.csv`` holds the third full
  pass's wire length, and a run with ``--record`` of the merged change must write the new
  figures. That run was not made here.
* The statistics unit was not built again. Its ``POST_CTS_TCL`` now names the shared script,
  whose code is line for line the statistics unit's former script, with only comments changed.
* The slice's views were not written again and the top was not rebuilt on this slice, so flat
  timing, the flat clock check (``make flat-sta``) and the top's scan run were not run. The
  top's chain report reads only each chain's clock and length from ``scan_chains.txt``, and
  both are unchanged.
* The ECO 2 revision of the slice was not built on this base. Its edit script links the new
  flag flop after the nearest chained flop, which serves any chain order, but it was not tried.
* ``make ci`` was not run.
* The tie cells (2,720, 119.0 um2) and the hold buffers on data inputs were left as they are.
* Sign-off ran from the working clone, which has no ``../shared/lock``, so ``lock`` was not
  compared.
